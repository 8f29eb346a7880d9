module fe_ctl_protection (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        protection_active,
  input  logic [15:0] tick_period,
  input  logic        oam_ccm_valid,
  input  logic [5:0]  oam_ccm_mep,
  input  logic        mep_mgmt_valid,
  input  logic        mep_mgmt_write,
  input  logic [5:0]  mep_mgmt_address,
  input  logic [63:0] mep_mgmt_wdata,
  output logic        mep_mgmt_done,
  output logic [63:0] mep_mgmt_rdata,
  output logic        mep_clear_done,
  output logic        loss_valid,
  output logic [1:0]  loss_port,
  output logic        restore_valid,
  output logic [63:0] mep_lost,
  input  logic        mep_bist_enable,
  input  logic        mep_bist_mem_enable,
  input  logic        mep_bist_write_enable,
  input  logic        mep_bist_read_enable,
  input  logic [5:0]  mep_bist_address,
  input  logic [63:0] mep_bist_write_data,
  output logic [63:0] mep_read_capture
);

  import fe_pkg::*;

  // a sweep needs two port cycles per mep, about 131 cycles in all, so shorter ticks are raised to 256
  localparam logic [15:0] TICK_MINIMUM = 16'd256;

  logic        ccm_valid_q;
  logic [5:0]  ccm_mep_q;
  logic [15:0] tick_count;
  logic [15:0] tick_limit;
  logic        tick_pending;
  logic [5:0]  clear_address;

  logic        sweep_active;
  logic        sweep_phase;
  logic [5:0]  sweep_index;
  logic        sweep_start;
  logic        sweep_issue;
  logic        sweep_busy;
  logic        sweep_valid1;
  logic        sweep_valid2;
  logic        sweep_valid3;
  logic [5:0]  sweep_index1;
  logic [5:0]  sweep_index2;
  logic [5:0]  sweep_index3;
  logic        sweep_write;

  logic        mgmt_busy;
  logic        mgmt_issue;
  logic        mgmt_valid1;
  logic        mgmt_valid2;

  logic        sram_mem_enable;
  logic        sram_write_enable;
  logic        sram_read_enable;
  logic [5:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  logic [63:0] word;
  logic        seen_now;
  logic [16:0] ticks_next;
  logic [3:0]  quarters_next;
  logic        quarter_done;
  logic        becomes_lost;
  logic [63:0] word_next;

  logic [63:0] seen;
  logic [63:0] seen_clear;
  logic [63:0] seen_set;
  logic        seen_enable;
  logic        seen_clk;
  logic        lost_enable;
  logic        lost_clk;

  // ccm input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ccm_valid_q <= 1'b0;
      ccm_mep_q <= 6'd0;
    end else begin
      ccm_valid_q <= oam_ccm_valid;
      ccm_mep_q <= oam_ccm_mep;
    end
  end

  // tick prescaler
  assign tick_limit = (tick_period < TICK_MINIMUM) ? TICK_MINIMUM - 16'd1 : tick_period - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
      tick_pending <= 1'b0;
    end else begin
      if (!protection_active) begin
        tick_count <= 16'd0;
      end else if (tick_count >= tick_limit) begin
        tick_count <= 16'd0;
        tick_pending <= 1'b1;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
      if (sweep_start) begin
        tick_pending <= 1'b0;
      end
    end
  end

  // table clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 6'd0;
      mep_clear_done <= 1'b0;
    end else if (!mep_clear_done) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'd63) begin
        mep_clear_done <= 1'b1;
      end
    end
  end

  // sweep, reads on phase 0 and write-backs on phase 1
  assign sweep_busy = sweep_active || sweep_valid1 || sweep_valid2 || sweep_valid3;
  assign sweep_start = tick_pending && !sweep_busy && !mgmt_busy;
  assign sweep_issue = sweep_active && !sweep_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_phase <= 1'b0;
      sweep_index <= 6'd0;
      sweep_valid1 <= 1'b0;
      sweep_valid2 <= 1'b0;
      sweep_valid3 <= 1'b0;
      sweep_index1 <= 6'd0;
      sweep_index2 <= 6'd0;
      sweep_index3 <= 6'd0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_phase <= 1'b0;
        sweep_index <= 6'd0;
      end else if (sweep_active) begin
        sweep_phase <= !sweep_phase;
        if (sweep_issue) begin
          sweep_index <= sweep_index + 6'd1;
          if (sweep_index == 6'd63) begin
            sweep_active <= 1'b0;
          end
        end
      end
      sweep_valid1 <= sweep_issue;
      sweep_valid2 <= sweep_valid1;
      sweep_valid3 <= sweep_valid2;
      sweep_index1 <= sweep_index;
      sweep_index2 <= sweep_index1;
      sweep_index3 <= sweep_index2;
    end
  end

  // management access, only while no sweep runs
  assign mgmt_issue = mep_mgmt_valid && !mgmt_busy && !sweep_busy && !tick_pending && mep_clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_busy <= 1'b0;
      mgmt_valid1 <= 1'b0;
      mgmt_valid2 <= 1'b0;
      mep_mgmt_done <= 1'b0;
    end else begin
      mgmt_valid1 <= mgmt_issue;
      mgmt_valid2 <= mgmt_valid1;
      mep_mgmt_done <= mgmt_valid2;
      if (mgmt_issue) begin
        mgmt_busy <= 1'b1;
      end else if (mep_mgmt_done) begin
        mgmt_busy <= 1'b0;
      end
    end
  end

  assign mep_mgmt_rdata = mep_read_capture;

  // timer update of the visited mep
  assign word = mep_read_capture;
  assign seen_now = seen[sweep_index3];
  assign ticks_next = {1'b0, word[MEP_TICKS_LSB +: 16]} + 17'd1;
  assign quarter_done = ticks_next >= {1'b0, word[MEP_QUARTER_LSB +: 16]};
  assign quarters_next = word[MEP_QCOUNT_LSB +: 4] + 4'd1;
  assign becomes_lost = !seen_now && !word[MEP_LOST] && quarter_done && quarters_next == 4'(MEP_LOSS_QUARTERS);
  assign sweep_write = sweep_valid3 && word[MEP_ENABLE];

  always_comb begin
    word_next = word;
    if (seen_now) begin
      word_next[MEP_TICKS_LSB +: 16] = 16'd0;
      word_next[MEP_QCOUNT_LSB +: 4] = 4'd0;
      word_next[MEP_LOST] = 1'b0;
    end else if (!word[MEP_LOST]) begin
      if (quarter_done) begin
        word_next[MEP_TICKS_LSB +: 16] = 16'd0;
        word_next[MEP_QCOUNT_LSB +: 4] = quarters_next;
        word_next[MEP_LOST] = becomes_lost;
      end else begin
        word_next[MEP_TICKS_LSB +: 16] = ticks_next[15:0];
      end
    end
  end

  // loss and restore events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
      loss_port <= 2'd0;
      restore_valid <= 1'b0;
    end else begin
      loss_valid <= sweep_write && becomes_lost;
      loss_port <= word[MEP_PORT_LSB +: 2];
      restore_valid <= sweep_write && seen_now && word[MEP_LOST];
    end
  end

  // sram port, every input from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_mem_enable <= 1'b0;
      sram_write_enable <= 1'b0;
      sram_read_enable <= 1'b0;
      sram_address <= 6'd0;
      sram_write_data <= 64'd0;
    end else begin
      sram_mem_enable <= 1'b0;
      sram_write_enable <= 1'b0;
      sram_read_enable <= 1'b0;
      if (!mep_clear_done) begin
        sram_mem_enable <= 1'b1;
        sram_write_enable <= 1'b1;
        sram_address <= clear_address;
        sram_write_data <= 64'd0;
      end else if (sweep_write) begin
        sram_mem_enable <= 1'b1;
        sram_write_enable <= 1'b1;
        sram_address <= sweep_index3;
        sram_write_data <= word_next;
      end else if (sweep_issue) begin
        sram_mem_enable <= 1'b1;
        sram_read_enable <= 1'b1;
        sram_address <= sweep_index;
      end else if (mgmt_issue) begin
        sram_mem_enable <= 1'b1;
        sram_write_enable <= mep_mgmt_write;
        sram_read_enable <= !mep_mgmt_write;
        sram_address <= mep_mgmt_address;
        sram_write_data <= mep_mgmt_wdata;
      end
    end
  end

  fe_sram_64x64 u_sram (
    .clk(clk),
    .mem_enable(sram_mem_enable),
    .write_enable(sram_write_enable),
    .read_enable(sram_read_enable),
    .address(sram_address),
    .write_data(sram_write_data),
    .write_mask({64{1'b1}}),
    .read_data(sram_read_data),
    .bist_enable(mep_bist_enable),
    .bist_mem_enable(mep_bist_mem_enable),
    .bist_write_enable(mep_bist_write_enable),
    .bist_read_enable(mep_bist_read_enable),
    .bist_address(mep_bist_address),
    .bist_write_data(mep_bist_write_data)
  );

  // read data capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mep_read_capture <= 64'd0;
    end else begin
      mep_read_capture <= sram_read_data;
    end
  end

  // ccm seen flags, applied at the next visit
  always_comb begin
    seen_set = 64'd0;
    seen_clear = 64'd0;
    if (ccm_valid_q && protection_active) begin
      seen_set[ccm_mep_q] = 1'b1;
    end
    if (sweep_valid3) begin
      seen_clear[sweep_index3] = 1'b1;
    end
    if (mgmt_issue && mep_mgmt_write) begin
      seen_clear[mep_mgmt_address] = 1'b1;
    end
  end

  assign seen_enable = (ccm_valid_q && protection_active) || sweep_valid3 || (mgmt_issue && mep_mgmt_write);

  fe_clock_gate u_seen_gate (
    .clk(clk),
    .enable(seen_enable),
    .test_enable(scan_en),
    .gated_clk(seen_clk)
  );

  always_ff @(posedge seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 64'd0;
    end else begin
      seen <= (seen & ~seen_clear) | seen_set;
    end
  end

  // lost bits for software
  assign lost_enable = sweep_write || (mgmt_issue && mep_mgmt_write);

  fe_clock_gate u_lost_gate (
    .clk(clk),
    .enable(lost_enable),
    .test_enable(scan_en),
    .gated_clk(lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      mep_lost <= 64'd0;
    end else if (sweep_write) begin
      mep_lost[sweep_index3] <= word_next[MEP_LOST];
    end else if (mgmt_issue && mep_mgmt_write) begin
      mep_lost[mep_mgmt_address] <= 1'b0;
    end
  end

endmodule
