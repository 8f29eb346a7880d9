module fe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  input  logic         forward_enable,
  input  logic         window_room,
  output logic         accept,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  logic [127:0] entry_data [2];
  logic [1:0]   entry_write;
  logic [1:0]   entry_clk;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;

  assign accept = desc_valid && desc_ready;
  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];

  // skid entries
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [127:0] stored;

    assign entry_write[k] = accept && (write_pointer == 1'(k));

    fe_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= desc_data;
      end
    end

    assign entry_data[k] = stored;
  end

  // occupancy
  always_comb begin
    count_next = count;
    if (accept && !head_pop) begin
      count_next = count + 2'd1;
    end else if (head_pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  // ready is a register, so it is computed from the next state and
  // already accounts for the entry the window allocates in this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_pop;
      desc_ready <= forward_enable && window_room && (count_next != 2'd2);
    end
  end

endmodule
