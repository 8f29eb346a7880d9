source [file join [file dirname [info script]] read_ports.tcl]

set top [setting TOP]
set ports [read_ports [setting PORTS] $top]
set clocks [setting CLOCKS]
set resets [setting RESETS]
set hold [setting HOLD]
set quiet [setting QUIET]
set controls [setting CONTROLS]
set cycles [setting CYCLES]

set lines {}
lappend lines "`timescale 1ns/1ps" "" "module xprop_tb;" ""

# data inputs stay unknown, so that only the reset and the quiet controls define the outputs
set reset_names [lmap {reset clock length} $resets {set reset}]
set connections {}
set watched {}
foreach port $ports {
  lassign $port direction width name
  if {[dict exists $clocks $name]} {
    set value "1'b0"
  } elseif {$name in $reset_names} {
    set value "1'b0"
  } elseif {[dict exists $hold $name]} {
    set value "${width}'d[dict get $hold $name]"
  } elseif {[matches $name $quiet]} {
    set value "'0"
  } else {
    set value "'x"
  }
  if {$direction eq "output" && [matches $name $controls]} {
    lappend watched $name
  }
  lappend lines [declare $direction $width $name $value]
  lappend connections "    .${name}(${name})"
}
if {[llength $watched] == 0} {
  puts "FAIL no control output of $top matches $controls"
  exit 1
}
lappend lines "" "  $top dut (" [join $connections ",\n"] "  );" ""

foreach {clock period} $clocks {
  lappend lines "  always #[expr {$period / 2.0}] $clock = ~$clock;"
}
set main [lindex $clocks 0]
lappend lines "" "  int failures;" "  int released;" ""

# resets asserted from time zero for their minimum length, then released
lappend lines "  initial begin"
foreach {reset clock length} $resets {
  lappend lines "    fork"
  lappend lines "      begin"
  lappend lines "        repeat ($length) @(posedge $clock);"
  lappend lines "        #1 $reset = 1'b1;"
  lappend lines "        released++;"
  lappend lines "      end"
  lappend lines "    join_none"
}
lappend lines "    wait (released == [expr {[llength $resets] / 3}]);"
lappend lines "    repeat (2) @(posedge $main);"
lappend lines "    repeat ($cycles) begin"
lappend lines "      @(negedge $main);"
foreach name $watched {
  lappend lines "      if (\$isunknown($name)) begin"
  lappend lines "        failures++;"
  lappend lines "        if (failures <= 20) \$display(\"FAIL %t: $name is %b\", \$time, $name);"
  lappend lines "      end"
}
lappend lines "    end"
lappend lines "    if (failures == 0) begin"
lappend lines "      \$display(\"XPROP PASS: [llength $watched] control outputs known for $cycles cycles after reset\");"
lappend lines "    end else begin"
lappend lines "      \$error(\"%0d unknown control outputs\", failures);"
lappend lines "    end"
lappend lines "    \$finish;"
lappend lines "  end" "" "endmodule"

set out [open [setting BENCH] w]
puts $out [join $lines "\n"]
close $out
puts "xprop bench for $top: [llength $watched] control outputs ([join $watched {, }])"
