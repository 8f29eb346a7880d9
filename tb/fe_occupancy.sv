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

// cycles from acceptance to the window's pop, since entries leave in acceptance order
module fe_stay (
  input logic clk,
  input logic rst_n,
  input logic allocate,
  input logic head_pop,
  input logic flushing
);

  longint cycle = 0;
  longint accepted[$];
  longint longest = 0;
  longint flush_longest = 0;
  string test_name = "workload";

  initial void'($value$plusargs("test=%s", test_name));

  always @(posedge clk) begin
    longint stay;
    cycle++;
    if (rst_n !== 1'b1) begin
      accepted.delete();
    end else begin
      if (head_pop === 1'b1 && accepted.size() > 0) begin
        stay = cycle - accepted.pop_front();
        if (stay > longest) longest = stay;
        if (flushing === 1'b1 && stay > flush_longest) flush_longest = stay;
      end
      if (allocate === 1'b1) accepted.push_back(cycle);
    end
  end

  final $display("STAY %m %0d in a flush %0d test %s", longest, flush_longest, test_name);

endmodule

// Entries held in a queue, counted from its own pushes and pops, since a push into a held entry
// overwrites it and leaves the queue's own occupancy at its depth.
module fe_queue_bound (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic pop,
  input int   depth
);

  int held = 0;
  bit reset_seen = 0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      if (rst_n === 1'b0) reset_seen = 1;
      held = 0;
    end else if (reset_seen) begin
      if ($isunknown({push, pop})) fe_tb.fail($sformatf("%m: push %b pop %b", push, pop));
      if (pop === 1'b1) held--;
      if (push === 1'b1) held++;
      if (held < 0) fe_tb.fail($sformatf("%m: pop of an empty queue"));
      if (held > depth) fe_tb.fail($sformatf("%m: %0d entries held in a queue of %0d", held, depth));
      if (held < 0) held = 0;
      if (held > depth) held = depth;
    end
  end

endmodule

// occupancy of every queue, skid buffer and window, read in the four-state runs only
bind fe_window fe_stay u_stay (.clk(clk), .rst_n(rst_n), .allocate(allocate), .head_pop(head_pop), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_window fe_occupancy u_occupancy (.clk(clk), .level(int'(count)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_ingress fe_occupancy u_occupancy (.clk(clk), .level(int'(count)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_bank_queue fe_occupancy u_occupancy (.clk(clk), .level(int'(count)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_xbar_queue fe_occupancy u_occupancy (.clk(clk), .level($countones(entry_valid)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_out_stage fe_occupancy u_occupancy (.clk(clk), .level(int'(out_valid) + int'(!skid_empty)), .flushing(fe_tb.dut.slice_flush_busy != '0));
bind fe_xbar_queue fe_queue_bound u_bound (.clk(clk), .rst_n(rst_n), .push(push), .pop(pop), .depth(DEPTH));
bind fe_bank_queue fe_queue_bound u_bound (.clk(clk), .rst_n(rst_n), .push(store), .pop(pop), .depth(fe_pkg::BANK_QUEUE_DEPTH));
