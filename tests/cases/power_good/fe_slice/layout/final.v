module fe_slice (clk,
    desc_valid,
    res_valid,
    rst_n,
    res_data);
 input clk;
 input desc_valid;
 output res_valid;
 input rst_n;
 output [1:0] res_data;

 wire clknet_0_clk;
 wire gated_clk;
 wire clknet_1_gated;
 wire \u_ingress.valid ;
 wire \u_window.head ;
 wire _1_;
 wire net1;
 wire net2;
 wire tie_lo;

 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \u_ingress.u_gate.u_cell  (.CLK(clknet_0_clk),
    .GATE(desc_valid),
    .SCE(tie_lo),
    .GCLK(gated_clk));
 sg13g2_buf_8 clkbuf_1_gated (.A(gated_clk),
    .X(clknet_1_gated));
 sg13g2_sdfrbpq_1 \u_ingress.valid$_DFF_PN0_  (.Q(\u_ingress.valid ),
    .CLK(clknet_1_gated),
    .RESET_B(rst_n),
    .SCD(tie_lo),
    .D(desc_valid),
    .SCE(tie_lo));
 sg13g2_sdfrbpq_1 \u_window.head$_DFFE_PN0P_  (.Q(\u_window.head ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_lo),
    .D(_1_),
    .SCE(tie_lo));
 sg13g2_mux2_1 _2_ (.A0(\u_window.head ),
    .A1(\u_ingress.valid ),
    .S(desc_valid),
    .X(_1_));
 sg13g2_antennanp ANTENNA_1 (.A(_1_));
 sg13g2_buf_1 rebuffer1 (.A(\u_window.head ),
    .X(net1));
 sg13g2_buf_1 output1 (.A(net1),
    .X(res_valid));
 sg13g2_tielo \u_bank.g_way[0].u_sram.u_macro_1  (.L_LO(tie_lo));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_bank.g_way[0].u_sram.u_macro  (.A_CLK(clknet_0_clk),
    .A_MEN(\u_ingress.valid ),
    .A_REN(\u_ingress.valid ),
    .A_WEN(tie_lo),
    .A_DOUT({res_data[1],
    res_data[0]}));
 sg13g2_buf_1 hold1 (.A(desc_valid),
    .X(net2));
 sg13g2_sdfrbpq_1 \u_result.seen$_DFF_PN0_  (.CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_lo),
    .D(net2),
    .SCE(tie_lo));
endmodule
