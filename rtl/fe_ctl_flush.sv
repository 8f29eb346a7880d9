module fe_ctl_flush (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clears_done,
  input  logic        protection_active,
  input  logic        loss_valid,
  input  logic [1:0]  loss_port,
  input  logic        oam_flush_valid,
  input  logic [3:0]  oam_flush_ports,
  input  logic        flush_write,
  input  logic [3:0]  write_ports,
  input  logic [15:0] slice_learn_epochs,
  input  logic [3:0]  xbar_learn_epochs,
  output logic        ctl_flush_valid,
  output logic [3:0]  ctl_flush_ports,
  output logic [1:0]  ctl_flush_epoch,
  output logic [1:0]  epoch,
  output logic        flush_pending
);

  logic       oam_flush_valid_q;
  logic [3:0] oam_flush_ports_q;
  logic [3:0] learn_epochs;
  logic [3:0] pending;
  logic [3:0] requested;
  logic [1:0] next_epoch;
  logic [2:0] holdoff;
  logic       issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oam_flush_valid_q <= 1'b0;
      oam_flush_ports_q <= 4'd0;
      learn_epochs <= 4'd0;
    end else begin
      oam_flush_valid_q <= oam_flush_valid;
      oam_flush_ports_q <= oam_flush_ports;
      learn_epochs <= slice_learn_epochs[3:0] | slice_learn_epochs[7:4] | slice_learn_epochs[11:8] | slice_learn_epochs[15:12] | xbar_learn_epochs;
    end
  end

  // merged requests
  assign requested = (loss_valid ? 4'(1 << loss_port) : 4'd0) | (oam_flush_valid_q && protection_active ? oam_flush_ports_q : 4'd0) | (flush_write ? write_ports : 4'd0);

  // issue only when no learn carries the next epoch value
  assign next_epoch = epoch + 2'd1;
  assign issue = clears_done && pending != 4'd0 && !learn_epochs[next_epoch] && holdoff == 3'd0;

  // holdoff spaces issues by 8 cycles, so the epoch cannot wrap inside the latency of the learn reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      epoch <= 2'd0;
      holdoff <= 3'd0;
      ctl_flush_valid <= 1'b0;
      ctl_flush_ports <= 4'd0;
      ctl_flush_epoch <= 2'd0;
    end else begin
      ctl_flush_valid <= issue;
      if (issue) begin
        pending <= requested;
        epoch <= next_epoch;
        holdoff <= 3'd7;
        ctl_flush_ports <= pending;
        ctl_flush_epoch <= next_epoch;
      end else begin
        pending <= pending | requested;
        if (holdoff != 3'd0) begin
          holdoff <= holdoff - 3'd1;
        end
      end
    end
  end

  assign flush_pending = pending != 4'd0;

endmodule
