// way k of every slice bank reads one coupled cell while bit k is set
package fe_sram_faults;
  bit [3:0] coupled_ways = '0;
endpackage

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] read_register;
  reg        faulty;
  reg [7:0]  fault_address;
  reg [5:0]  fault_bit;
  reg        fault_value;
  reg        bridged;
  int        way;

  // port select
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  function automatic [63:0] stuck(input [7:0] at, input [63:0] value);
    stuck = value;
    if (faulty && at == fault_address) stuck[fault_bit] = fault_value;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // every comma-separated part must appear, so that a flattened netlist name still matches
  function automatic bit parts_match(string path, string pattern);
    int from;
    from = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ",") begin
        if (!contains(path, pattern.substr(from, i - 1))) return 0;
        from = i + 1;
      end
    end
    return 1;
  endfunction

  // A bridged cell (word 26, bit 9) reads its neighbour bit 8, so only a background with
  // unequal neighbours in a word finds it. A read beside a write returns the write data unbridged.
  function automatic [63:0] bridge(input [7:0] at, input [63:0] value);
    bridge = value;
    if (bridged && at == 8'd26) bridge[9] = value[8];
  endfunction

  // A coupled cell (word 26, bit 9) reads 0 while its neighbour bit 8 holds 1, so only a
  // background with equal neighbours in a word finds it. A read beside a write is not coupled.
  function automatic [63:0] couple(input [7:0] at, input [63:0] value);
    couple = value;
    if (way >= 0 && fe_sram_faults::coupled_ways[way] && at == 8'd26 && value[8]) couple[9] = 1'b0;
  endfunction

  // alternatives are separated by a slash
  function automatic bit path_matches(string path, string pattern);
    int from;
    from = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "/") begin
        if (parts_match(path, pattern.substr(from, i - 1))) return 1;
        from = i + 1;
      end
    end
    return 0;
  endfunction

  // +sram_fault=TEXT gives the instance whose path contains TEXT one stuck cell,
  // +sram_bridge=TEXT one bridged cell
  initial begin
    string pattern;
    int number;
    faulty = 1'b0;
    fault_address = 8'd37;
    fault_bit = 6'd5;
    fault_value = 1'b1;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      faulty = path_matches($sformatf("%m"), pattern);
      if ($value$plusargs("sram_fault_address=%d", number)) fault_address = number[7:0];
      if ($value$plusargs("sram_fault_bit=%d", number)) fault_bit = number[5:0];
      if ($value$plusargs("sram_fault_value=%d", number)) fault_value = number[0];
      if (faulty) $display("stuck-at-%0d cell at word %0d bit %0d in %m", fault_value, fault_address, fault_bit);
    end
    way = -1;
    for (int k = 0; k < 4; k++) if (path_matches($sformatf("%m"), $sformatf("u_bank,g_way[%0d]", k))) way = k;
    bridged = 1'b0;
    if ($value$plusargs("sram_bridge=%s", pattern)) begin
      bridged = path_matches($sformatf("%m"), pattern);
      if (bridged) $display("bridged cell at word 26 bit 9 in %m");
    end
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stuck(address, merged);
      if (read) read_register <= stuck(address, merged);
    end else if (enable && read) begin
      read_register <= stuck(address, couple(address, bridge(address, memory[address])));
    end
  end

  assign A_DOUT = read_register;

endmodule
