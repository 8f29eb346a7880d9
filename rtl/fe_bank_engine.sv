module fe_bank_engine
  import fe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_flush_valid,
  input  logic [3:0] ctl_flush_ports,
  input  logic [1:0] ctl_flush_epoch,
  input  logic       ctl_age_start,
  input  logic       step_issued,
  input  logic       flush_entering,
  input  logic       age_entering,
  output logic       clearing,
  output logic [7:0] clear_address,
  output logic       ctl_clear_done,
  output logic       step_valid,
  output logic       step_flush,
  output logic [7:0] step_bucket,
  output logic       behind,
  output logic [1:0] bank_epoch,
  output logic [3:0] step_ports,
  output logic       ctl_flush_busy,
  output logic       ctl_age_busy
);

  // the pace ends a sweep of 256 buckets after 256 * 288 / 64 = 1,152 cycles
  localparam int PACE_W = 18;
  localparam logic signed [PACE_W-1:0] PACE_PER_CYCLE = 64;
  localparam logic signed [PACE_W-1:0] PACE_PER_BUCKET = 288;

  logic       flush_active;
  logic       age_active;
  logic [3:0] flush_mask;
  logic [7:0] sweep_end;
  logic       join_flush;
  logic       start_flush;
  logic       start_age;
  logic       last_step;
  logic signed [PACE_W-1:0] pace_debt;

  // table clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ctl_clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
      end
    end else begin
      ctl_clear_done <= 1'b1;
    end
  end

  // sweep control
  assign join_flush = ctl_flush_valid && flush_active;
  assign start_flush = ctl_flush_valid && !flush_active;
  assign start_age = ctl_age_start && !flush_active && !age_active;
  assign last_step = step_issued && (step_bucket + 1'b1 == sweep_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      age_active <= 1'b0;
      step_bucket <= '0;
      sweep_end <= '0;
      bank_epoch <= '0;
      flush_mask <= '0;
    end else begin
      if (step_issued) begin
        step_bucket <= step_bucket + 1'b1;
      end
      if (last_step) begin
        flush_active <= 1'b0;
        age_active <= 1'b0;
      end

      if (start_flush) begin
        flush_active <= 1'b1;
        age_active <= 1'b0;
        step_bucket <= '0;
        sweep_end <= '0;
        flush_mask <= ctl_flush_ports;
        bank_epoch <= ctl_flush_epoch;
      end else if (join_flush) begin
        flush_active <= 1'b1;
        sweep_end <= step_bucket;
        flush_mask <= flush_mask | ctl_flush_ports;
        bank_epoch <= ctl_flush_epoch;
      end else if (start_age) begin
        age_active <= 1'b1;
        step_bucket <= '0;
        sweep_end <= '0;
      end
    end
  end

  assign step_valid = (flush_active || age_active) && !clearing;
  assign step_flush = flush_active;

  // a step carries its ports down the pipeline, so a later start or join
  // cannot change the compare of a step in flight. The step issued with a
  // join is the first of the joined sweep and takes the joined ports.
  assign step_ports = join_flush ? flush_mask | ctl_flush_ports : flush_mask;

  // pace
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_debt <= '0;
    end else if (ctl_flush_valid || start_age) begin
      pace_debt <= '0;
    end else if (step_valid) begin
      pace_debt <= pace_debt + PACE_PER_CYCLE - (step_issued ? PACE_PER_BUCKET : '0);
    end
  end

  assign behind = step_valid && pace_debt > 0;

  // busy flags
  // both are registered from the next state of the sweep and the bank
  // pipeline, so the ports are driven by flops with no added cycle
  logic flush_active_next;
  logic age_active_next;

  assign flush_active_next = ctl_flush_valid || (flush_active && !last_step);
  assign age_active_next = !start_flush && (start_age || (age_active && !last_step));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_flush_busy <= 1'b0;
      ctl_age_busy <= 1'b0;
    end else begin
      ctl_flush_busy <= flush_active_next || flush_entering;
      ctl_age_busy <= age_active_next || age_entering;
    end
  end

endmodule
