module maduraite_fe (apb_pwdata,
    clk,
    desc0_valid,
    pclk,
    res0_valid,
    rst_n);
 input apb_pwdata;
 input clk;
 input desc0_valid;
 input pclk;
 output res0_valid;
 input rst_n;

 wire clknet_0_clk;
 wire clknet_0_pclk;
 wire desc_net;
 wire slice_rst;
 wire slice_res;
 wire data0;
 wire data1;
 wire answer_clk;
 wire answer0;
 wire _5_;
 wire \u_out0.out_valid ;
 wire pw;
 wire mep0;
 wire mep1;
 wire tie_net_1;
 wire net7;

 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_8 clkbuf_0_pclk (.A(pclk),
    .X(clknet_0_pclk));
 sg13g2_buf_1 port_buffer_desc0_valid_0 (.A(desc0_valid),
    .X(desc_net));
 fe_slice u_slice0 (.clk(clknet_0_clk),
    .rst_n(slice_rst),
    .desc_valid(desc_net),
    .res_valid(slice_res),
    .res_data({data1,
    data0}));
 sg13g2_antennanp block_antenna_1 (.A(slice_res));
 sg13g2_slgcp_1 \u_crossbar.g_answer[2].u_gate.u_cell  (.CLK(clknet_0_clk),
    .GATE(slice_res),
    .SCE(tie_net_1),
    .GCLK(answer_clk));
 sg13g2_sdfrbpq_1 \u_crossbar.g_answer[2].answer[0]$_DFF_PP0_  (.Q(answer0),
    .CLK(answer_clk),
    .RESET_B(rst_n),
    .SCD(tie_net_1),
    .D(data0),
    .SCE(tie_net_1));
 sg13g2_sdfrbpq_1 \u_out0.out_valid$_DFFE_PP0P_  (.Q(\u_out0.out_valid ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_net_1),
    .D(_5_),
    .SCE(tie_net_1));
 sg13g2_mux2_1 _6_ (.A0(\u_out0.out_valid ),
    .A1(answer0),
    .S(data1),
    .X(_5_));
 sg13g2_buf_1 port_buffer_res0_valid_0 (.A(\u_out0.out_valid ),
    .X(res0_valid));
 sg13g2_sdfrbpq_1 \u_control.u_apb.pwdata$_DFF_PP0_  (.Q(pw),
    .CLK(clknet_0_pclk),
    .RESET_B(rst_n),
    .SCD(tie_net_1),
    .D(apb_pwdata),
    .SCE(tie_net_1));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_control.u_protection.u_sram.u_macro  (.A_CLK(clknet_0_clk),
    .A_MEN(pw),
    .A_REN(pw),
    .A_WEN(tie_net_1),
    .A_DOUT({mep1,
    mep0}));
 sg13g2_tielo tie_cell_1 (.L_LO(tie_net_1));
 sg13g2_sdfrbpq_1 \slice_reset_retimed[0]$_DFF_PP0_  (.Q(slice_rst),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_net_1),
    .D(rst_n),
    .SCE(tie_net_1));
 sg13g2_buf_1 rebuffer7 (.A(mep0),
    .X(net7));
 sg13g2_sdfrbpq_1 \u_vlan.read_capture[0]$_DFF_PP0_  (.CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(tie_net_1),
    .D(net7),
    .SCE(tie_net_1));
endmodule
