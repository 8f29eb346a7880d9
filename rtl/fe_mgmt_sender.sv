module fe_mgmt_sender (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    ctl_mgmt_valid,
  input  logic          ctl_mgmt_write,
  input  logic [7:0]    ctl_mgmt_bucket,
  input  logic [1:0]    ctl_mgmt_way,
  input  logic [63:0]   ctl_mgmt_wdata,
  output logic [3:0]    slice_mgmt_done,
  output logic [255:0]  slice_mgmt_rdata,

  output logic [3:0]    mgmt_command_line,
  input  logic [3:0]    mgmt_answer_line
);

  logic        load;
  logic        busy;
  logic        answering;
  logic        answer_bit;
  logic        answer_end;
  logic [3:0]  select;
  logic [3:0]  answer_line;
  logic [75:0] frame;
  logic        frame_clk;

  assign load = |ctl_mgmt_valid;
  assign answer_bit = |(answer_line & select);

  // the answer start bit is the oldest answer bit in the frame, so it
  // reaching bit 64 means all 64 data bits are in
  assign answer_end = answering && frame[63];

  // link flops, one per slice line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_command_line <= '0;
      answer_line <= '0;
    end else begin
      mgmt_command_line <= select & {4{frame[75]}};
      answer_line <= mgmt_answer_line;
    end
  end

  // access state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      answering <= 1'b0;
      select <= '0;
      slice_mgmt_done <= '0;
    end else begin
      slice_mgmt_done <= answer_end ? select : 4'b0000;
      if (load) begin
        busy <= 1'b1;
        select <= ctl_mgmt_valid;
      end else if (answer_end) begin
        busy <= 1'b0;
        answering <= 1'b0;
      end else if (busy && answer_bit) begin
        answering <= 1'b1;
      end
    end
  end

  // frame shift register
  // the command leaves from the top while the answer enters at the bottom.
  // the answer line stays low until the whole command has gone, so one
  // register serves both directions
  fe_clock_gate u_frame_gate (
    .clk(clk),
    .enable(load || busy),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (load) begin
      frame <= {1'b1, ctl_mgmt_write, ctl_mgmt_bucket, ctl_mgmt_way, ctl_mgmt_wdata};
    end else begin
      frame <= {frame[74:0], answer_bit};
    end
  end

  // read data, held until the next access
  assign slice_mgmt_rdata = {4{frame[63:0]}};

endmodule
