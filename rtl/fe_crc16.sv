module fe_crc16 #(
  parameter int BYTES = 8
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  // 0x1021 bit-reversed, for the reflected shift
  localparam logic [15:0] POLY_REFLECTED = 16'h8408;

  logic [15:0] state;
  logic        feedback;

  // bytes most significant first, bits of a byte least significant first
  always_comb begin
    state = '0;
    feedback = 1'b0;
    for (int k = BYTES - 1; k >= 0; k--) begin
      for (int j = 0; j < 8; j++) begin
        feedback = state[0] ^ data[8*k + j];
        state = (state >> 1) ^ ({16{feedback}} & POLY_REFLECTED);
      end
    end
    crc = state;
  end

endmodule
