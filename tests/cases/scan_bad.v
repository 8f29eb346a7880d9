module case_scan (clk, rst_n, scan_en, data, scan_in, scan_out, result);
  input clk;
  input rst_n;
  input scan_en;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output result;
  wire clk_a, clk_b, clk_c, clk_gated;
  wire q0, q1, q2, q3, q4, n0, n1;

  sg13g2_buf_4 clock_root (.A(clk), .X(clk_a));
  sg13g2_buf_2 clock_mid (.A(clk_a), .X(clk_b));
  sg13g2_buf_1 clock_leaf (.A(clk_b), .X(clk_c));
  sg13g2_slgcp_1 clock_gate (.CLK(clk_a), .GATE(data), .SCE(scan_en), .GCLK(clk_gated));

  sg13g2_sdfrbpq_1 flop0 (.CLK(clk_c), .D(data), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 flop1 (.CLK(clk), .D(q0), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 flop2 (.CLK(clk_b), .D(q1), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_buf_1 hold0 (.A(q2), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 flop3 (.CLK(clk_gated), .D(data), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q3));
  sg13g2_inv_1 hold1 (.A(q3), .Y(n0));
  sg13g2_inv_1 hold2 (.A(n0), .Y(n1));
  sg13g2_sdfrbpq_1 flop4 (.CLK(clk_c), .D(q3), .RESET_B(rst_n), .SCD(data), .SCE(scan_en), .Q(q4));
  sg13g2_buf_1 hold3 (.A(q4), .X(scan_out[1]));

  sg13g2_and2_1 logic0 (.A(q2), .B(q4), .X(result));
endmodule
