module fe_xbar_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data
);

  localparam int POINTER_W = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    fe_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry_data[i] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (push && write_pointer == POINTER_W'(i)) begin
        entry_valid[i] <= 1'b1;
      end else if (pop && read_pointer == POINTER_W'(i)) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

endmodule
