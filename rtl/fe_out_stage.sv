module fe_out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  // skid entry
  logic        skid_empty;
  logic [63:0] skid_data;
  logic        skid_clk;
  logic        in_take;

  assign in_ready = skid_empty;
  assign in_take = in_valid && skid_empty;

  fe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_empty),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  // output register
  // the queue manager's ready comes late in the cycle, so it only opens the
  // output register and steers the valid flags
  logic output_load;
  logic output_clk;

  assign output_load = out_ready || !out_valid;

  fe_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_empty ? in_data : skid_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_empty <= 1'b1;
    end else begin
      out_valid <= !output_load || !skid_empty || in_take;
      skid_empty <= output_load || (skid_empty && !in_take);
    end
  end

endmodule
