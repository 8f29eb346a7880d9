# flops that capture the SRAMs' read data
proc sram_capture_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} continue
    foreach iterm [$inst getITerms] {
      if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach flop [read_capture_flops [$iterm getNet]] {
          lappend flops [get_full_name [get_cells [$flop getName]]]
        }
      }
    }
  }
  return $flops
}

# clock arrivals by corner
# Each figure is the mean of the early and late arrival of the rising edge, so the 5% derate is left out.
# Register pins exclude the clock gates. The read-data capture flops are listed apart, because they are
# clocked sram_clock_advance after their SRAM on purpose.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc arrival_summary {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f" [llength $values] [lindex $sorted 0] $mean \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc write_clock_report {path capture_flops} {
  set report [open $path w]
  set corners [lmap scene [sta::scenes] { $scene name }]
  foreach clock [all_clocks] {
    set groups {}
    set names {}
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_* || ref_name == fe_slice"]
    set macro_pins [lmap pin [get_pins -of_objects $macros -filter "direction == input"] {
      if {[sta::is_clock $pin]} { set pin } else continue
    }]
    foreach pin [lsort -unique [concat [all_registers -clock $clock -clock_pins] $macro_pins]] {
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] in [concat $::macro_masters $::block_masters]} {
        set group macros
      } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] > 0
          && 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
      } elseif {$name in $capture_flops} {
        set group capture
      } else {
        set group registers
      }
      foreach corner $corners {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
          dict lappend groups "$corner $group" $arrival
          dict lappend names "$corner $group" [list $arrival [get_full_name $pin]]
        }
      }
    }
    foreach corner $corners {
      puts $report "clock [get_name $clock] corner $corner"
      foreach group {registers capture macros} {
        set values [expr {[dict exists $groups "$corner $group"] ? [dict get $groups "$corner $group"] : {}}]
        puts $report [format "  %-10s %s" $group [arrival_summary $values]]
        if {[llength $values]} {
          set ranked [lsort -real -index 0 [dict get $names "$corner $group"]]
          puts $report [format "  %-10s earliest %s, latest %s" "" [lindex $ranked 0 1] [lindex $ranked end 1]]
        }
      }
      set everything {}
      foreach group {registers capture} {
        if {[dict exists $groups "$corner $group"]} {
          lappend everything {*}[dict get $groups "$corner $group"]
        }
      }
      puts $report [format "  %-10s %s" flops [arrival_summary $everything]]
    }
  }

  # worst slew on the clock network, over all corners
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "worst clock slew %.3f at %s" $worst $worst_pin]
  close $report
}

# A stage's own clock report, with each corner's extracted parasitics once routed:
# LEVEL=fe_slice CLOCK_REPORT_STAGE=6_route.odb laypnr ... flow/cts_report.tcl
if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
  set stage_input $::env(CLOCK_REPORT_STAGE)
  source flow/load.tcl
  set ::clock_tree_built 1
  read_constraints
  set stage [file rootname $stage_input]
  if {[string match 6_* $stage] || [string match final* $stage]} {
    foreach corner $corners {
      read_spef -corner $corner $build/route_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
  write_clock_report $build/clock_$stage.rpt [sram_capture_flops]
}
