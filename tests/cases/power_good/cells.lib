library (case_cells) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_buf_8) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_buf_16) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!(A)"; }
  }
  cell (sg13g2_mux2_1) {
    pin (A0) { direction : input; }
    pin (A1) { direction : input; }
    pin (S) { direction : input; }
    pin (X) { direction : output; function : "(!S*A0)+(S*A1)"; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (sg13g2_antennanp) {
    pin (A) { direction : input; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L, L L H : - : H, L H L : - : H, L H H : - : H, H - - : - : N";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; state_function : "CLK * int_GATE"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D*!SCE)+(SCD*SCE)";
      clear : "!RESET_B";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (RM_IHPSG13_1P_64x64_c2_bm_bist) {
    pin (A_CLK) { direction : input; clock : true; }
    pin (A_MEN) { direction : input; }
    pin (A_REN) { direction : input; }
    pin (A_WEN) { direction : input; }
    bus (A_DOUT) {
      direction : output;
      pin (A_DOUT[1]) { direction : output; }
      pin (A_DOUT[0]) { direction : output; }
    }
  }
}
