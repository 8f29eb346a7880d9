module case_top (clk, address, result);
  input clk;
  input [1:0] address;
  output result;
  wire [1:0] address_q;
  wire block_data;
  wire clk_root;

  sg13g2_buf_4 clock_root (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 address_reg0 (.CLK(clk_root), .D(address[0]), .RESET_B(1'b1), .Q(address_q[0]));
  sg13g2_dfrbpq_1 address_reg1 (.CLK(clk_root), .D(address[1]), .RESET_B(1'b1), .Q(address_q[1]));
  case_block u_block0 (.clk(clk_root), .address(address_q), .read_data(block_data));
  sg13g2_dfrbpq_1 result_reg (.CLK(clk_root), .D(block_data), .RESET_B(1'b1), .Q(result));
endmodule
