module fe_mgmt_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ctl_mgmt_in,
  output logic         ctl_mgmt_out,

  output logic         bank_mgmt_valid,
  output logic         bank_mgmt_write,
  output logic [7:0]   bank_mgmt_bucket,
  output logic [1:0]   bank_mgmt_way,
  output logic [63:0]  bank_mgmt_wdata,
  input  logic         bank_mgmt_done,
  input  logic [63:0]  bank_mgmt_rdata
);

  logic        line_in;
  logic        receiving;
  logic        sending;
  logic        command_start;
  logic        command_end;
  logic        answer_end;
  logic [6:0]  answer_count;
  logic [75:0] frame;
  logic        frame_clk;

  // a marker bit enters with the start bit and ends the command at bit 75
  assign command_start = line_in && !receiving;
  assign command_end = receiving && frame[74];
  assign answer_end = sending && answer_count[6];

  // link flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_in <= 1'b0;
      ctl_mgmt_out <= 1'b0;
    end else begin
      line_in <= ctl_mgmt_in;
      ctl_mgmt_out <= sending && frame[75];
    end
  end

  // transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      sending <= 1'b0;
      bank_mgmt_valid <= 1'b0;
    end else begin
      bank_mgmt_valid <= command_end;
      if (command_start) begin
        receiving <= 1'b1;
      end else if (command_end) begin
        receiving <= 1'b0;
      end
      if (bank_mgmt_done) begin
        sending <= 1'b1;
      end else if (answer_end) begin
        sending <= 1'b0;
      end
    end
  end

  // frame shift register
  // the bank takes the command fields with its valid pulse, so the same
  // register then carries the answer
  fe_clock_gate u_frame_gate (
    .clk(clk),
    .enable(command_start || receiving || bank_mgmt_done || sending),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (bank_mgmt_done) begin
      frame <= {1'b1, bank_mgmt_rdata, 11'd0};
    end else if (command_start) begin
      frame <= 76'd1;
    end else begin
      frame <= {frame[74:0], line_in};
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_count <= '0;
    end else if (bank_mgmt_done) begin
      answer_count <= '0;
    end else if (sending) begin
      answer_count <= answer_count + 7'd1;
    end
  end

  // command fields
  assign bank_mgmt_write = frame[74];
  assign bank_mgmt_bucket = frame[73:66];
  assign bank_mgmt_way = frame[65:64];
  assign bank_mgmt_wdata = frame[63:0];

endmodule
