module fe_mbist #(
  parameter int MACROS = 4,
  parameter int ADDRESS_W = 8,
  parameter logic [MACROS*(ADDRESS_W+1)-1:0] WORD_COUNT = {MACROS{(ADDRESS_W+1)'(2**ADDRESS_W)}}
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          mbist_en,
  output logic                          test_active,
  output logic                          mbist_done,
  output logic                          mbist_fail,
  output logic [MACROS-1:0]             bist_enable,
  output logic [MACROS-1:0]             bist_mem_enable,
  output logic [MACROS-1:0]             bist_write_enable,
  output logic [MACROS-1:0]             bist_read_enable,
  output logic [MACROS*ADDRESS_W-1:0]   bist_address,
  output logic [MACROS*64-1:0]          bist_write_data,
  input  logic [MACROS*64-1:0]          read_capture
);

  localparam logic [ADDRESS_W-1:0] LAST_ADDRESS = '1;
  localparam int ELEMENTS = 6;

  // start on the rising edge
  logic enable_level;
  logic enable_previous;
  logic start;

  fe_sync u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(mbist_en),
    .sync_out(enable_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable_level;
    end
  end

  assign start = enable_level && !enable_previous;
  assign test_active = enable_level;

  // march sequence up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic                 running;
  logic                 background;
  logic [2:0]           element;
  logic                 second;
  logic [ADDRESS_W-1:0] address;
  logic [1:0]           drain;
  logic                 op_read;
  logic                 op_value;
  logic                 element_down;
  logic                 element_last_op;
  logic                 address_last;
  logic                 sequence_last;

  always_comb begin
    op_read = 1'b0;
    op_value = 1'b0;
    element_down = 1'b0;
    element_last_op = second;
    case (element)
      3'd0: begin
        element_last_op = 1'b1;
      end
      3'd1: begin
        op_read = !second;
        op_value = second;
      end
      3'd2: begin
        op_read = !second;
        op_value = !second;
      end
      3'd3: begin
        op_read = !second;
        op_value = second;
        element_down = 1'b1;
      end
      3'd4: begin
        op_read = !second;
        op_value = !second;
        element_down = 1'b1;
      end
      default: begin
        op_read = 1'b1;
        element_last_op = 1'b1;
      end
    endcase
  end

  assign address_last = element_down ? address == '0 : address == LAST_ADDRESS;
  assign sequence_last = background && element == 3'(ELEMENTS - 1) && address_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
      mbist_done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
      mbist_done <= 1'b0;
    end else if (running) begin
      second <= !element_last_op;
      if (element_last_op) begin
        if (address_last) begin
          element <= element == 3'(ELEMENTS - 1) ? '0 : element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
          if (element == 3'(ELEMENTS - 1)) begin
            background <= 1'b1;
          end
          if (sequence_last) begin
            running <= 1'b0;
            drain <= 2'd3;
          end
        end else begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end
      end
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
      mbist_done <= drain == 2'd1;
    end
  end

  // pattern: solid, then checkerboard starting with 0x5555 at even addresses
  logic data_even;
  logic data_odd;

  assign data_even = background ? op_value ^ !address[0] : op_value;
  assign data_odd = background ? op_value ^ address[0] : op_value;

  // macro pins, then expected data two cycles behind them to meet the
  // captured read data
  logic [MACROS-1:0] pin_check;
  logic [MACROS-1:0] capture_check;
  logic [MACROS-1:0] compare_check;
  logic [1:0]        pin_expect;
  logic [1:0]        capture_expect;
  logic [1:0]        compare_expect;
  logic [MACROS-1:0] mismatch;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic                 active;
    logic                 data_even_pin;
    logic                 data_odd_pin;
    logic [ADDRESS_W-1:0] address_pin;

    assign active = running && {1'b0, address} < WORD_COUNT[m*(ADDRESS_W+1) +: ADDRESS_W+1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_enable[m] <= 1'b0;
        bist_mem_enable[m] <= 1'b0;
        bist_write_enable[m] <= 1'b0;
        bist_read_enable[m] <= 1'b0;
        address_pin <= '0;
        data_even_pin <= 1'b0;
        data_odd_pin <= 1'b0;
        pin_check[m] <= 1'b0;
      end else begin
        bist_enable[m] <= enable_level;
        bist_mem_enable[m] <= active;
        bist_write_enable[m] <= active && !op_read;
        bist_read_enable[m] <= active && op_read;
        address_pin <= address;
        data_even_pin <= data_even;
        data_odd_pin <= data_odd;
        pin_check[m] <= active && op_read;
      end
    end

    assign bist_address[m*ADDRESS_W +: ADDRESS_W] = address_pin;

    for (genvar b = 0; b < 64; b += 2) begin : g_bit
      assign bist_write_data[m*64 + b] = data_even_pin;
      assign bist_write_data[m*64 + b + 1] = data_odd_pin;
    end

    assign mismatch[m] = compare_check[m] && read_capture[m*64 +: 64] != {32{compare_expect[1], compare_expect[0]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_expect <= '0;
      capture_check <= '0;
      capture_expect <= '0;
      compare_check <= '0;
      compare_expect <= '0;
      mbist_fail <= 1'b0;
    end else begin
      pin_expect <= {data_odd, data_even};
      capture_check <= pin_check;
      capture_expect <= pin_expect;
      compare_check <= capture_check;
      compare_expect <= capture_expect;
      if (mismatch != '0) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
