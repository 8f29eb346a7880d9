module fe_bank_queue
  import fe_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             bypass,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit,
  output logic [BANK_QUEUE_DEPTH-1:0] entry_valid,
  output logic [BANK_QUEUE_DEPTH*WIDTH-1:0] entry_data
);

  localparam int POINTER_W = $clog2(BANK_QUEUE_DEPTH);

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   count;
  logic                 store;

  // entries
  // the incoming request is written at the write pointer even when it is
  // taken at once, so that the entry enables do not wait for the arbiter
  for (genvar i = 0; i < BANK_QUEUE_DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [WIDTH-1:0] data;

    fe_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry_data[i*WIDTH +: WIDTH] = data;
    assign entry_valid[i] = (POINTER_W'(i) - read_pointer) < count[POINTER_W-1:0] || count[POINTER_W];
  end

  assign head_valid = count != '0;
  assign head_data = entry_data[read_pointer*WIDTH +: WIDTH];
  assign store = push && !bypass;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(store) - (POINTER_W+1)'(pop);
      credit <= pop || (push && bypass);
    end
  end

endmodule
