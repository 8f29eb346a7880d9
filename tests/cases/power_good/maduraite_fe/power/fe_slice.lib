library (case_slice) {
  cell ("fe_slice") {
    pin ("clk") { direction : input; clock : true; }
    pin ("rst_n") { direction : input; }
    pin ("desc_valid") { direction : input; }
    pin ("res_valid") { direction : output; }
    bus ("res_data") {
      direction : output;
    }
  }
}
