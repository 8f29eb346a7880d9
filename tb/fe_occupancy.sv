module fe_occupancy (
  input logic clk,
  input int   level,
  input logic flushing
);

  int peak = 0;
  int flush_peak = 0;
  string test_name = "workload";

  initial void'($value$plusargs("test=%s", test_name));

  always @(posedge clk) begin
    if (level > peak) peak = level;
    if (flushing === 1'b1 && level > flush_peak) flush_peak = level;
  end

  final $display("PEAK %m %0d in a flush %0d test %s", peak, flush_peak, test_name);

endmodule

// occupancy of every queue, skid buffer and window, read in the four-state runs only
bind fe_window fe_occupancy u_occupancy (.clk(clk), .level(int'(count)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_ingress fe_occupancy u_occupancy (.clk(clk), .level(int'(count)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_bank_queue fe_occupancy u_occupancy (.clk(clk), .level(int'(count)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_xbar_queue fe_occupancy u_occupancy (.clk(clk), .level($countones(entry_valid)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_out_stage fe_occupancy u_occupancy (.clk(clk), .level(int'(out_valid) + int'(!skid_empty)), .flushing(fe_tb.dut.slice_flush_busy != '0));
