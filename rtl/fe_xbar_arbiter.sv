module fe_xbar_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [REQUESTERS-1:0]         request,
  output logic [REQUESTERS-1:0]         grant,
  output logic [$clog2(REQUESTERS)-1:0] grant_index
);

  localparam int INDEX_W = $clog2(REQUESTERS);

  logic [INDEX_W-1:0] last;

  // round robin, starting after the last grant
  // the order comes from flops alone and a late request passes only through
  // the final and-or terms; the rank wraps in INDEX_W bits, so the number of
  // requesters must be a power of two
  logic [REQUESTERS-1:0][INDEX_W-1:0]    rank;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      rank[i] = INDEX_W'(i) - last - 1'b1;
    end
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int j = 0; j < REQUESTERS; j++) begin
        ahead[i][j] = rank[j] < rank[i];
      end
    end
  end

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      grant[i] = request[i] && (request & ahead[i]) == '0;
      if (grant[i]) begin
        grant_index = grant_index | INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_W'(REQUESTERS - 1);
    end else if (request != '0) begin
      last <= grant_index;
    end
  end

endmodule
