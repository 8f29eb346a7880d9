// Counts for power work, read by scripts/power_activity.py. The probes only read the design, so a run
// with them keeps the digests of the bench alone.
package fe_power_pkg;

  // why a read was not needed
  localparam int NEEDED = 0;
  localparam int HELD = 1;
  localparam int COPY = 2;
  localparam int STALE_LEARN = 3;
  localparam int MANAGEMENT_WRITE = 4;
  localparam int DISABLED_MEP = 5;
  localparam int REASONS = 6;

  class fe_sram_tally;
    string       name;
    logic [63:0] stored[];
    bit          held;
    int          held_address;
    longint      reads;
    longint      writes;
    longint      needed_reads;
    longint      needed_writes;
    longint      clear_writes;
    longint      unneeded[REASONS];
    longint      unsettled;

    function new(string name, int words);
      this.name = name;
      stored = new[words];
      held = 0;
      held_address = 0;
      reads = 0;
      writes = 0;
      needed_reads = 0;
      needed_writes = 0;
      clear_writes = 0;
      unsettled = 0;
      foreach (unneeded[i]) unneeded[i] = 0;
    endfunction

    // the capture registers still hold the word of the previous read while nothing changed it
    function bit holds(int address);
      return held && held_address == address;
    endfunction

    function void read(int address, bit counted);
      if (counted) begin
        reads++;
        unsettled++;
      end
      held = 1;
      held_address = address;
    endfunction

    function void settle(int reason, bit counted);
      if (!counted) return;
      unsettled--;
      if (reason == NEEDED) needed_reads++;
      else unneeded[reason]++;
    endfunction

    function void write(int address, logic [63:0] data, logic [63:0] mask, bit clearing, bit counted);
      logic [63:0] merged;
      bit changes;
      merged = (stored[address] & ~mask) | (data & mask);
      changes = merged !== stored[address];
      if (counted) begin
        writes++;
        if (clearing) clear_writes++;
        if (clearing || changes) needed_writes++;
      end
      if (changes && held_address == address) held = 0;
      stored[address] = merged;
    endfunction

    function string report();
      return $sformatf("%s reads %0d writes %0d needed_reads %0d needed_writes %0d clear_writes %0d held %0d copy %0d stale_learn %0d management_write %0d disabled_mep %0d unsettled %0d",
                       name, reads, writes, needed_reads, needed_writes, clear_writes, unneeded[HELD],
                       unneeded[COPY], unneeded[STALE_LEARN], unneeded[MANAGEMENT_WRITE], unneeded[DISABLED_MEP],
                       unsettled);
    endfunction
  endclass

endpackage

// counting window
module fe_power_window (
  input logic clk,
  input logic core_rst_n
);

  bit     reset_seen = 0;
  logic   open;
  longint cycles = 0;
  longint first_cycle = -1;
  bit     first_edge = 0;

  always @(core_rst_n) if (core_rst_n === 1'b0) reset_seen = 1;

  assign open = reset_seen && core_rst_n === 1'b1;

  always @(posedge clk) begin
    if (open) begin
      cycles++;
      if (first_cycle < 0) first_edge = 1;
    end
  end

  // the bench counts its cycles right after the rising edge, so its count is read at the falling edge
  always @(negedge clk) begin
    if (first_edge && first_cycle < 0) first_cycle = fe_tb.cycle;
  end

  final begin
    $display("POWER WINDOW %m cycles %0d first_cycle %0d last_cycle %0d", cycles, first_cycle, fe_tb.cycle);
    for (int p = 0; p < 4; p++)
      $display("POWER BENCH port%0d accepted %0d results %0d", p, fe_tb.accepted_count[p], fe_tb.result_count[p]);
  end

endmodule

// enable of a clock gate as its latch takes it, just before the rising edge
module fe_power_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;

  always @(posedge clk) begin
    if (fe_tb.dut.u_power_window.open) begin
      cycles++;
      if ((enable | test_enable) === 1'b1) enabled++;
      else if ((enable | test_enable) !== 1'b0) unknown++;
    end
  end

  final $display("POWER GATE %m cycles %0d enabled %0d unknown %0d", cycles, enabled, unknown);

endmodule

// accesses at the pins of an SRAM wrapper
module fe_power_sram (
  input logic clk,
  input logic mem_enable,
  input logic write_enable,
  input logic read_enable
);

  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;

  always @(posedge clk) begin
    if (fe_tb.dut.u_power_window.open) begin
      if ($isunknown({mem_enable, write_enable, read_enable})) unknown++;
      if (mem_enable === 1'b1) enabled++;
      if (mem_enable === 1'b1 && read_enable === 1'b1) reads++;
      if (mem_enable === 1'b1 && write_enable === 1'b1) writes++;
    end
  end

  final $display("POWER SRAM %m enabled %0d reads %0d writes %0d unknown %0d", enabled, reads, writes, unknown);

endmodule

// bucket reads of an FDB bank by purpose and need
module fe_power_bank
  import fe_power_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       mem_enable,
  input logic [3:0]       write_enable,
  input logic [3:0]       read_enable,
  input logic [4*8-1:0]   address,
  input logic [4*64-1:0]  write_data,
  input logic             clearing,
  input logic             read_valid,
  input logic [2:0]       read_kind,
  input logic [7:0]       read_bucket,
  input logic             share_valid,
  input logic [7:0]       share_bucket,
  input logic             compare_valid,
  input logic [2:0]       compare_kind,
  input logic [1:0]       compare_epoch,
  input logic [1:0]       bank_epoch,
  input logic             issue_valid,
  input logic             issue_shared,
  input logic             issue_paired,
  input logic             learn_discard
);

  localparam logic [2:0] OP_DA = 3'd0;
  localparam logic [2:0] OP_SA = 3'd1;
  localparam logic [2:0] OP_LEARN = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_FLUSH = 3'd5;
  localparam logic [2:0] OP_AGE = 3'd6;

  typedef struct {
    bit valid;
    bit learn;
    int reason;
    bit counted;
  } pending_t;

  fe_sram_tally way[4];
  pending_t     pending[2];
  bit           clearing_before = 0;
  logic         share_valid_before = 1'b0;
  logic [7:0]   share_bucket_before = '0;
  longint       reads_by_kind[8];
  longint       copy_lookups = 0;
  longint       learn_discards = 0;
  longint       errors = 0;

  initial begin
    for (int w = 0; w < 4; w++) way[w] = new($sformatf("g_way[%0d].u_sram", w), 256);
    foreach (reads_by_kind[k]) reads_by_kind[k] = 0;
    foreach (pending[i]) pending[i] = '{valid: 0, learn: 0, reason: NEEDED, counted: 0};
  end

  function automatic void settle(pending_t entry, int reason);
    for (int w = 0; w < 4; w++) way[w].settle(reason, entry.counted);
  endfunction

  always @(posedge clk) begin
    bit counted;
    bit any_read;
    bit bucket_held;
    int reason;
    pending_t entry;
    counted = fe_tb.dut.u_power_window.open;

    // a learn read is settled in its compare cycle, where the epoch decides, and a reset ends it unsettled
    if (rst_n !== 1'b1) begin
      foreach (pending[i]) if (pending[i].valid) settle(pending[i], pending[i].reason);
      foreach (pending[i]) pending[i].valid = 0;
    end
    entry = pending[1];
    if (entry.valid) begin
      if (entry.learn) begin
        if (compare_valid !== 1'b1 || compare_kind !== OP_LEARN) begin
          errors++;
          $display("POWER ERROR %m: learn read found no learn in the compare stage");
          settle(entry, entry.reason);
        end else begin
          settle(entry, compare_epoch !== bank_epoch ? STALE_LEARN : entry.reason);
        end
      end else begin
        settle(entry, entry.reason);
      end
    end
    pending[1] = pending[0];
    pending[0] = '{valid: 0, learn: 0, reason: NEEDED, counted: 0};

    // bucket read, all four ways at once
    any_read = 0;
    for (int w = 0; w < 4; w++) if (mem_enable[w] === 1'b1 && read_enable[w] === 1'b1) any_read = 1;
    if (any_read) begin
      if (mem_enable !== 4'hF || read_enable !== 4'hF || read_valid !== 1'b1) begin
        errors++;
        $display("POWER ERROR %m: bucket read with enables %b %b, read stage valid %b", mem_enable, read_enable, read_valid);
      end
      bucket_held = 1;
      for (int w = 0; w < 4; w++) if (!way[w].holds(address[w*8 +: 8])) bucket_held = 0;
      if (read_kind == OP_WRITE) reason = MANAGEMENT_WRITE;
      else if (bucket_held) reason = HELD;
      else if (share_valid_before === 1'b1 && share_bucket_before == read_bucket) reason = COPY;
      else reason = NEEDED;
      for (int w = 0; w < 4; w++) way[w].read(address[w*8 +: 8], counted);
      pending[0] = '{valid: 1, learn: read_kind == OP_LEARN, reason: reason, counted: counted};
      if (counted) reads_by_kind[read_kind]++;
    end

    // writes, the table clear as the pins were loaded in the cycle before
    for (int w = 0; w < 4; w++)
      if (mem_enable[w] === 1'b1 && write_enable[w] === 1'b1)
        way[w].write(address[w*8 +: 8], write_data[w*64 +: 64], '1, clearing_before, counted);

    if (counted) begin
      if (issue_valid === 1'b1 && issue_shared === 1'b1) copy_lookups++;
      if (issue_paired === 1'b1) copy_lookups++;
      if (learn_discard === 1'b1) learn_discards++;
    end

    clearing_before = clearing === 1'b1;
    share_valid_before = share_valid;
    share_bucket_before = share_bucket;
  end

  final begin
    foreach (pending[i]) if (pending[i].valid) settle(pending[i], pending[i].reason);
    for (int w = 0; w < 4; w++) $display("POWER NEED %m %s", way[w].report());
    $display("POWER BANK %m reads_da %0d reads_sa %0d reads_learn %0d reads_flush %0d reads_age %0d reads_management_read %0d reads_management_write %0d copy_lookups %0d learn_discards %0d errors %0d",
             reads_by_kind[OP_DA], reads_by_kind[OP_SA], reads_by_kind[OP_LEARN], reads_by_kind[OP_FLUSH],
             reads_by_kind[OP_AGE], reads_by_kind[OP_READ], reads_by_kind[OP_WRITE], copy_lookups, learn_discards,
             errors);
  end

endmodule

// lookups and management accesses of the four VLAN memories
module fe_power_vlan
  import fe_power_pkg::*;
(
  input logic            clk,
  input logic [3:0]      mem_enable,
  input logic [3:0]      write_enable,
  input logic [3:0]      read_enable,
  input logic [4*8-1:0]  address,
  input logic [4*64-1:0] write_data,
  input logic [4*64-1:0] write_mask,
  input logic [3:0]      issue_mgmt,
  input logic            clear_done
);

  fe_sram_tally memory[4];
  bit           clearing_before = 0;
  longint       lookups[4];
  longint       management_reads[4];

  initial begin
    for (int m = 0; m < 4; m++) begin
      memory[m] = new($sformatf("g_memory[%0d].u_sram", m), 256);
      lookups[m] = 0;
      management_reads[m] = 0;
    end
  end

  always @(posedge clk) begin
    bit counted;
    int word;
    int reason;
    counted = fe_tb.dut.u_power_window.open;
    for (int m = 0; m < 4; m++) begin
      word = address[m*8 +: 8];
      if (mem_enable[m] === 1'b1 && read_enable[m] === 1'b1) begin
        if (counted && issue_mgmt[m] === 1'b1) management_reads[m]++;
        else if (counted) lookups[m]++;
        reason = memory[m].holds(word) ? HELD : NEEDED;
        memory[m].read(word, counted);
        memory[m].settle(reason, counted);
      end
      if (mem_enable[m] === 1'b1 && write_enable[m] === 1'b1)
        memory[m].write(word, write_data[m*64 +: 64], write_mask[m*64 +: 64], clearing_before, counted);
    end
    clearing_before = clear_done !== 1'b1;
  end

  final begin
    for (int m = 0; m < 4; m++)
      $display("POWER NEED %m %s lookups %0d management_reads %0d", memory[m].report(), lookups[m], management_reads[m]);
  end

endmodule

// timer sweeps and management accesses of the MEP memory
module fe_power_mep
  import fe_pkg::*;
  import fe_power_pkg::*;
(
  input logic        clk,
  input logic        mem_enable,
  input logic        write_enable,
  input logic        read_enable,
  input logic [5:0]  address,
  input logic [63:0] write_data,
  input logic        clear_done,
  input logic        sweep_read,
  input logic        management_read
);

  fe_sram_tally memory;
  bit           clearing_before = 0;
  longint       sweep_reads = 0;
  longint       management_reads = 0;
  longint       errors = 0;

  initial memory = new("u_sram", 64);

  always @(posedge clk) begin
    bit counted;
    int reason;
    counted = fe_tb.dut.u_power_window.open;
    if (mem_enable === 1'b1 && read_enable === 1'b1) begin
      if (sweep_read === 1'b1) begin
        if (counted) sweep_reads++;
        if (memory.stored[address][MEP_ENABLE] !== 1'b1) reason = DISABLED_MEP;
        else reason = memory.holds(address) ? HELD : NEEDED;
      end else if (management_read === 1'b1) begin
        if (counted) management_reads++;
        reason = memory.holds(address) ? HELD : NEEDED;
      end else begin
        errors++;
        $display("POWER ERROR %m: read that is neither a sweep nor a management read");
        reason = NEEDED;
      end
      memory.read(address, counted);
      memory.settle(reason, counted);
    end
    if (mem_enable === 1'b1 && write_enable === 1'b1) memory.write(address, write_data, '1, clearing_before, counted);
    clearing_before = clear_done !== 1'b1;
  end

  final begin
    int enabled_meps;
    enabled_meps = 0;
    for (int m = 0; m < 64; m++) if (memory.stored[m][MEP_ENABLE] === 1'b1) enabled_meps++;
    $display("POWER NEED %m %s sweep_reads %0d management_reads %0d enabled_meps %0d errors %0d", memory.report(),
             sweep_reads, management_reads, enabled_meps, errors);
  end

endmodule

// traffic that each slice takes in, sends and serves
module fe_power_slice (
  input logic       clk,
  input logic       accepted,
  input logic       result,
  input logic       xreq_valid,
  input logic [1:0] xreq_kind,
  input logic       vreq_valid,
  input logic       breq_valid,
  input logic [1:0] breq_kind
);

  longint accepted_count = 0;
  longint result_count = 0;
  longint sent[3] = '{0, 0, 0};
  longint served[3] = '{0, 0, 0};
  longint vlan_lookups = 0;

  always @(posedge clk) begin
    if (fe_tb.dut.u_power_window.open) begin
      if (accepted === 1'b1) accepted_count++;
      if (result === 1'b1) result_count++;
      if (xreq_valid === 1'b1 && xreq_kind < 2'd3) sent[xreq_kind]++;
      if (breq_valid === 1'b1 && breq_kind < 2'd3) served[breq_kind]++;
      if (vreq_valid === 1'b1) vlan_lookups++;
    end
  end

  final $display("POWER SLICE %m accepted %0d results %0d sent_da %0d sent_sa %0d sent_learn %0d sent_vlan %0d served_da %0d served_sa %0d served_learn %0d",
                 accepted_count, result_count, sent[0], sent[1], sent[2], vlan_lookups, served[0], served[1], served[2]);

endmodule

bind maduraite_fe fe_power_window u_power_window (.clk(clk), .core_rst_n(core_rst_n));

bind fe_clock_gate fe_power_gate u_power_probe (.clk(clk), .enable(enable), .test_enable(test_enable));

bind fe_sram_256x64 fe_power_sram u_power_probe (.clk(clk), .mem_enable(mem_enable), .write_enable(write_enable),
  .read_enable(read_enable));
bind fe_sram_64x64 fe_power_sram u_power_probe (.clk(clk), .mem_enable(mem_enable), .write_enable(write_enable),
  .read_enable(read_enable));

bind fe_bank fe_power_bank u_power_probe (
  .clk(clk),
  .rst_n(rst_n),
  .mem_enable({g_way[3].mem_enable, g_way[2].mem_enable, g_way[1].mem_enable, g_way[0].mem_enable}),
  .write_enable({g_way[3].write_enable, g_way[2].write_enable, g_way[1].write_enable, g_way[0].write_enable}),
  .read_enable({g_way[3].read_enable, g_way[2].read_enable, g_way[1].read_enable, g_way[0].read_enable}),
  .address({g_way[3].address, g_way[2].address, g_way[1].address, g_way[0].address}),
  .write_data({g_way[3].write_data, g_way[2].write_data, g_way[1].write_data, g_way[0].write_data}),
  .clearing(clearing),
  .read_valid(read_valid),
  .read_kind(read_kind),
  .read_bucket(read_bucket),
  .share_valid(share_valid),
  .share_bucket(share_bucket),
  .compare_valid(compare_valid),
  .compare_kind(compare_kind),
  .compare_epoch(compare_epoch),
  .bank_epoch(bank_epoch),
  .issue_valid(issue_valid),
  .issue_shared(issue_shared),
  .issue_paired(issue_paired),
  .learn_discard(bank_learn_discard)
);

bind fe_vlan_stage fe_power_vlan u_power_probe (
  .clk(clk),
  .mem_enable({g_memory[3].mem_enable, g_memory[2].mem_enable, g_memory[1].mem_enable, g_memory[0].mem_enable}),
  .write_enable({g_memory[3].write_enable, g_memory[2].write_enable, g_memory[1].write_enable, g_memory[0].write_enable}),
  .read_enable({g_memory[3].read_enable, g_memory[2].read_enable, g_memory[1].read_enable, g_memory[0].read_enable}),
  .address({g_memory[3].address, g_memory[2].address, g_memory[1].address, g_memory[0].address}),
  .write_data({g_memory[3].word_data, g_memory[2].word_data, g_memory[1].word_data, g_memory[0].word_data}),
  .write_mask({g_memory[3].word_mask, g_memory[2].word_mask, g_memory[1].word_mask, g_memory[0].word_mask}),
  .issue_mgmt({g_memory[3].issue_mgmt, g_memory[2].issue_mgmt, g_memory[1].issue_mgmt, g_memory[0].issue_mgmt}),
  .clear_done(vlan_clear_done)
);

bind fe_ctl_protection fe_power_mep u_power_probe (
  .clk(clk),
  .mem_enable(sram_mem_enable),
  .write_enable(sram_write_enable),
  .read_enable(sram_read_enable),
  .address(sram_address),
  .write_data(sram_write_data),
  .clear_done(mep_clear_done),
  .sweep_read(sweep_valid1),
  .management_read(mgmt_valid1)
);

bind fe_slice fe_power_slice u_power_probe (
  .clk(clk),
  .accepted(desc_valid && desc_ready),
  .result(res_valid && res_ready),
  .xreq_valid(xreq_valid),
  .xreq_kind(xreq_kind),
  .vreq_valid(vreq_valid),
  .breq_valid(breq_valid),
  .breq_kind(breq_kind)
);
