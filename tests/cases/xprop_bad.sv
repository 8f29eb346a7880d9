module case_xprop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       busy
);

  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        count <= count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  assign busy = count != 4'd0;

endmodule
