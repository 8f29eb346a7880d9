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

# A block's own insertion delay at one corner, as its timing view gives it: the point clock_view_share of the
# way from the earliest to the latest clock-tree path at the pin's slew.
proc view_insertion {pin corner} {
  set block [get_property [$pin instance] ref_name]
  set file [open $::env(BUILD_DIR)/$block/${block}_$corner.lib]
  set text [read $file]
  close $file
  set slew [get_property $pin slew_max]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {![regexp $pattern $text -> template values]} {
      error "no $type in the $corner view of $block"
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set share [expr {($slew - [lindex $slews $i-1]) / ([lindex $slews $i] - [lindex $slews $i-1])}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend paths $value
  }
  expr {[lindex $paths 0] + $::clock_view_share * ([lindex $paths 1] - [lindex $paths 0])}
}

# clock arrivals by corner
# Each figure is the mean of the early and late arrival of the rising edge, so the 5% derate is left out.
# Register pins exclude the clock gates. The read-data capture flops and the registers behind late inputs
# are listed apart, because their clocks are later on purpose.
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
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [$pin instance]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$master in $::block_masters} {
        set group blocks
      } elseif {$master in $::macro_masters} {
        set group macros
      } elseif {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] > 0
          && 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
      } elseif {$name in $capture_flops} {
        set group capture
      } elseif {[string match input_skew* [get_full_name [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]]]} {
        set group late
      } else {
        set group registers
      }
      foreach corner $corners {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
          dict lappend groups "$corner $group" $arrival
          dict lappend names "$corner $group" [list $arrival [get_full_name $pin]]
          if {$group eq "blocks"} {
            set inside [expr {$arrival + [view_insertion $pin $corner]}]
            dict lappend groups "$corner inside" $inside
            dict lappend names "$corner inside" [list $inside [get_full_name $pin]]
          }
        }
      }
    }
    foreach corner $corners {
      puts $report "clock [get_name $clock] corner $corner"
      foreach group {registers late capture macros blocks inside} {
        set values [expr {[dict exists $groups "$corner $group"] ? [dict get $groups "$corner $group"] : {}}]
        puts $report [format "  %-10s %s" $group [arrival_summary $values]]
        if {[llength $values]} {
          set ranked [lsort -real -index 0 [dict get $names "$corner $group"]]
          puts $report [format "  %-10s earliest %s, latest %s" "" [lindex $ranked 0 1] [lindex $ranked end 1]]
        }
      }
      set everything {}
      foreach group {registers late capture} {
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
# LEVEL=fe_slice CLOCK_REPORT_STAGE=6_route.odb $(PNR_RUN) flow/cts_report.tcl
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
