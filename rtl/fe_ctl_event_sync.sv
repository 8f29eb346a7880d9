module fe_ctl_event_sync #(
  parameter logic PENDING_AT_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic event_valid,
  input  logic pclk,
  input  logic presetn,
  output logic event_pulse
);

  logic pending;
  logic request;
  logic seen;
  logic seen_clk;
  logic request_pclk;

  // clk side, four-phase request
  fe_sync u_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(seen),
    .sync_out(seen_clk)
  );

  // events that arrive during a handshake start another one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= PENDING_AT_RESET;
      request <= 1'b0;
    end else if (!request && !seen_clk && (pending || event_valid)) begin
      pending <= 1'b0;
      request <= 1'b1;
    end else begin
      pending <= pending || event_valid;
      if (request && seen_clk) begin
        request <= 1'b0;
      end
    end
  end

  // pclk side
  fe_sync u_request_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(request),
    .sync_out(request_pclk)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      seen <= 1'b0;
    end else begin
      seen <= request_pclk;
    end
  end

  assign event_pulse = request_pclk && !seen;

endmodule
