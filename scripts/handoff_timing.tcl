set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

proc read_text {path} {
  set file [open [readable $path]]
  set text [read $file]
  close $file
  return $text
}

set level [setting LEVEL]
set corner [setting CORNER]
set part [setting PART]
set handoff [setting HANDOFF_DIR]
set out [setting OUT_DIR]
set netlist $handoff/$level.v

# port declarations of the hand-off netlist
set ports {}
foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} [read_text $netlist]] {
  lappend ports [list $direction [string trim $range] $name]
}
if {[llength $ports] == 0} {
  puts "FAIL no port declarations in $netlist"
  exit 1
}

foreach lib [setting LIBS] {
  read_liberty [readable $lib]
}

# the block itself, or a wrapper around its timing model
if {$part eq "own"} {
  read_verilog $netlist
  link_design $level
  read_spef [readable $handoff/${level}_$corner.spef]
} elseif {$part eq "model"} {
  read_liberty [readable $handoff/${level}_$corner.lib]
  set wrapper $out/${level}_${corner}_model.v
  set file [open $wrapper w]
  puts $file "module ${level}_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    puts $file "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
  }
  puts $file "  $level u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_model
} else {
  puts "FAIL unknown part $part"
  exit 1
}

# The budgets count from the clock at the block's pin, as they will once the model stands for the block, so the
# reference registers of the hand-off SDC are taken out on both sides.
set sdc_text [read_text $handoff/${level}_func.sdc]
set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text {} sdc_text]
set sdc $out/${level}_${corner}_$part.sdc
set file [open $sdc w]
puts $file $sdc_text
close $file
read_sdc $sdc
puts "$part/$corner: [llength $ports] port declarations, $references reference pins taken out of the constraints"

# port groups by name prefix and direction
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(\w+?)\d*(\[|_|$)} $name -> prefix] == 0} {
    fail "port $name has no prefix"
    continue
  }
  if {$name in $clocks} continue
  dict lappend groups "$prefix [get_property $port direction]" $port
}

# clock insertion from the block's clock pins to its registers, and to the clock pins of blocks timed as registers
if {$part eq "own"} {
  set latency [open $out/${level}_${corner}_latency.txt w]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set cell [get_cells -of_objects $pin]
      set kind [expr {[get_property $cell is_macro] ? [get_property $cell ref_name] : "registers"}]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      dict lappend sinks $kind [expr {($early + $late) / 2.0}]
    }
    dict for {kind times} $sinks {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $latency [format "%s %s %d %.3f %.3f %.3f" $name $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
  }
  close $latency
}

set results [open $out/${level}_${corner}_$part.txt w]
foreach key [lsort [dict keys $groups]] {
  lassign $key prefix direction
  set members [dict get $groups $key]
  set line [list $prefix $direction [llength $members]]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $members -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $members -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend line [expr {$worst eq "" ? "none" : [format %.3f [sta::time_sta_ui $worst]]}]
  }
  puts $results $line
  puts "$part/$corner: $line"
}
close $results

if {$failures > 0} {
  exit 1
}
