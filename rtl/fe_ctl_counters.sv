module fe_ctl_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  slice_event,
  output logic [767:0] counts
);

  logic [23:0] event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 24'd0;
    end else begin
      event_q <= slice_event;
    end
  end

  // one gated clock per port, counters k of port p at index 6p+k
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic gated_clk;
    logic [191:0] port_counts;

    fe_clock_gate u_gate (
      .clk(clk),
      .enable(|event_q[6*p +: 6]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_counts <= 192'd0;
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (event_q[6*p+k]) begin
            port_counts[32*k +: 32] <= port_counts[32*k +: 32] + 32'd1;
          end
        end
      end
    end

    assign counts[192*p +: 192] = port_counts;
  end

endmodule
