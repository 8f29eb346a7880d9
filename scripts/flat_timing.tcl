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

proc ns {value} {
  return [format "%.3f" $value]
}

set mode [setting MODE]
set corner [setting CORNER]
set checks [setting CHECKS]
set top [setting TOP]
set label "$mode/$corner"

# the constraints read as in sign-off, one mode and one corner a session
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [setting ROLE]
set ::clock_tree_built 1

foreach lib [setting LIBS] {
  read_liberty [readable $lib]
}
foreach netlist [setting NETLISTS] {
  read_verilog [readable $netlist]
}
if {[catch {link_design $top} message]} {
  puts "FAIL $label: $message"
  exit 1
}
read_spef [readable [setting SPEF]]
if {[info exists ::env(BLOCK_SPEFS)]} {
  foreach {path spef} $::env(BLOCK_SPEFS) {
    read_spef -path $path [readable $spef]
  }
}
# clock-path slew limits, in the given files and every file that they source
proc clock_slew_limits {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  set limits {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "source" && [file readable [lindex $words end]]} {
      lappend limits {*}[clock_slew_limits [lindex $words end]]
    } elseif {[lindex $words 0] eq "set_max_transition" && "-clock_path" in $words} {
      set values [lmap word [lrange $words 1 end] { if {[string is double -strict $word]} { set word } else continue }]
      if {[llength $values] == 0} {
        fail "cannot read the clock-path slew limit in $path: [string trim $line]"
        continue
      }
      lappend limits [lindex $values 0]
    }
  }
  return $limits
}

set limits {}
foreach sdc [setting SDC] {
  read_sdc [readable $sdc]
  if {"slew" in $checks} {
    lappend limits {*}[clock_slew_limits $sdc]
  }
}
set_propagated_clock [all_clocks]

# whole design, both levels
if {"flat" in $checks} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "$label: worst setup slack [ns $setup] ns, worst hold slack [ns $hold] ns"
  if {$setup < 0} {
    fail "$label: setup slack [ns $setup] ns"
    report_checks -path_delay max -group_path_count 5 -format end
  }
  if {$hold < 0} {
    fail "$label: hold slack [ns $hold] ns"
    report_checks -path_delay min -group_path_count 5 -format end
  }
}

# paths into and out of every sram macro
if {"sram" in $checks} {
  set margin [setting SRAM_SETUP_MARGIN_NS]
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  if {[llength $macros] == 0} {
    fail "$label: no SRAM macro in $top"
  }
  set outputs {}
  set inputs {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
      set direction [get_property $pin direction]
      set port [get_property $pin lib_pin_name]
      if {[string match "*CLK" $port]} {
        continue
      }
      if {$direction eq "output"} {
        lappend outputs $pin
      } elseif {$direction eq "input"} {
        lappend inputs $pin
      }
    }
  }
  puts "$label: [llength $macros] SRAMs, [llength $inputs] input and [llength $outputs] output pins"
  foreach {kind pins argument} [list into $inputs -to out $outputs -through] {
    foreach {delay bound} [list max $margin min 0.0] {
      if {$delay eq "max" && [setting ROLE] ne "slow"} {
        continue
      }
      set paths [find_timing_paths $argument $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        fail "$label: no timed path $kind the SRAMs ($delay)"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set line "$label: $check slack $kind SRAMs [ns $slack] ns at [get_full_name [get_property $path endpoint]], bound [ns $bound]"
      if {$slack < $bound} {
        fail $line
      } else {
        puts "ok   $line"
      }
    }
  }
}

# slew on every pin of the clock network: buffers, gates, muxes, and register and macro clock pins
if {"slew" in $checks} {
  if {[llength $limits] == 0} {
    fail "$label: the constraints set no clock-path slew limit"
  } else {
    set limit [tcl::mathfunc::min {*}$limits]
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          fail "$label: clock slew [ns $slew] ns at [get_full_name $pin], limit $limit"
        }
      }
    }
    if {$count == 0} {
      fail "$label: no clock network pin found"
    }
    puts "$label: $count clock network pins, worst slew [ns $worst] ns at $worst_pin, limit $limit"
    if {$over > 10} {
      fail "$label: [expr {$over - 10}] more clock pins over the limit"
    }
  }
}

if {$failures > 0} {
  puts "$label: FAIL ($failures)"
  exit 1
}
puts "$label: PASS"
exit 0
