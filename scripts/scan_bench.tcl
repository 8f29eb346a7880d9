source [file join [file dirname [info script]] read_ports.tcl]

set top [setting TOP]
set ports [read_ports [setting PORTS] $top]
set clocks [setting CLOCKS]
set hold [setting HOLD]
set half_period [expr {[setting PERIOD_NS] / 2.0}]
set depth [setting CHAIN_DEPTH]

set chains 0
foreach port $ports {
  lassign $port direction width name
  if {$name eq "scan_in"} {
    set chains $width
  }
}
set outputs [lsearch -all -inline -index 2 $ports scan_out]
if {$chains == 0 || [llength $outputs] != 1 || [lindex $outputs 0 1] != $chains} {
  puts "FAIL $top has no scan_in and scan_out of equal width"
  exit 1
}

set lines {}
lappend lines "`timescale 1ns/1ps" "" "module scan_tb;" ""
lappend lines "  localparam int CHAINS = $chains;"
lappend lines "  localparam int DEPTH = $depth;"
lappend lines "  localparam int CYCLES = 2 * DEPTH + 64;" ""

# ports of the netlist
set connections {}
foreach port $ports {
  lassign $port direction width name
  if {$name in $clocks} {
    set value "1'b0"
  } elseif {[dict exists $hold $name]} {
    set value "${width}'d[dict get $hold $name]"
  } else {
    set value "'0"
  }
  lappend lines [declare $direction $width $name $value]
  lappend connections "    .${name}(${name})"
}
lappend lines "" "  $top dut (" [join $connections ",\n"] "  );" ""

# shift clocks, all in phase
foreach clock $clocks {
  lappend lines "  always #$half_period $clock = ~$clock;"
}
set main [lindex $clocks 0]

lappend lines {
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [CYCLES-1:0] window;
  logic [CYCLES-1:0] difference;
  int length;
  int inverted;
  int failures;

  // every flop position sees ones and zeros, since the sequence runs through each chain whole
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + chain * 32'h9e3779b9;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin}
lappend lines "      @(negedge $main);"
lappend lines {      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // the shortest delay at which scan_out repeats scan_in
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      inverted = 0;
      for (int flops = 1; flops <= DEPTH && length == 0; flops++) begin
        window = {CYCLES{1'b1}} >> flops;
        difference = ((seen[chain] >> flops) ^ sent[chain]) & window;
        if (difference === '0) begin
          length = flops;
        end else if ((difference ^ window) === '0) begin
          length = flops;
          inverted = 1;
        end
      end
      if (length == 0) begin
        failures++;
        $display("FAIL chain %0d: scan_out does not repeat scan_in within %0d flops", chain, DEPTH);
      end else begin
        $display("chain %0d: %0d flops%s", chain, length, inverted ? ", inverting" : "");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule}

set out [open [setting BENCH] w]
puts $out [join $lines "\n"]
close $out
puts "scan bench for $top: $chains chains, up to $depth flops each"
