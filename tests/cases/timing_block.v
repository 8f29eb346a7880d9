module case_block (clk, address, read_data);
  input clk;
  input [1:0] address;
  output read_data;
  wire [1:0] address_q;
  wire [63:0] dout;
  wire clk_leaf;
  wire [1:0] address_d0;
  wire [1:0] address_d1;

  sg13g2_buf_2 clock_leaf (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 address_reg0 (.CLK(clk_leaf), .D(address[0]), .RESET_B(1'b1), .Q(address_q[0]));
  sg13g2_dfrbpq_1 address_reg1 (.CLK(clk_leaf), .D(address[1]), .RESET_B(1'b1), .Q(address_q[1]));
  sg13g2_dlygate4sd3_1 hold0_0 (.A(address_q[0]), .X(address_d0[0]));
  sg13g2_dlygate4sd3_1 hold0_1 (.A(address_d0[0]), .X(address_d1[0]));
  sg13g2_dlygate4sd3_1 hold1_0 (.A(address_q[1]), .X(address_d0[1]));
  sg13g2_dlygate4sd3_1 hold1_1 (.A(address_d0[1]), .X(address_d1[1]));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1),
    .A_ADDR({4'b0000, address_d1}), .A_DIN(64'd0), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(64'd0),
    .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
  sg13g2_dfrbpq_1 capture_reg (.CLK(clk_leaf), .D(dout[0]), .RESET_B(1'b1), .Q(read_data));
endmodule
