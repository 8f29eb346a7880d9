set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set platform $::env(PLATFORM_DIR)
source flow/$level.tcl

# libraries
# slow 1.08 V 125 C, typical 1.2 V 25 C for the block's views, fast 1.32 V -40 C (the SRAMs' fast view is at -55 C)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro $macro_masters {
    read_liberty -corner $corner $::env(BUILD_DIR)/lib/${macro}_[dict get $macro_corners $corner].lib
  }
  foreach block $block_masters {
    read_liberty -corner $corner $::env(BUILD_DIR)/$block/${block}_${corner}.lib
  }
}

# layout views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD_DIR)/$block/$block.lef
}

# design
if {$stage_input eq "synth.v"} {
  read_verilog $build/synth.v
  link_design $level
} else {
  read_db $build/$stage_input
}

# constraints
# Layout leaves the scan enable free, unlike the functional mode, so that shift paths get hold repair, as
# well as any port that the level lists in layout_free_ports. It keeps sram_hold_margin more hold at the
# SRAMs' inputs, as margin for their models. Timing views take the functional mode with only the listed
# ports freed, so that a view has the arcs of the memory test start and the level above times its part.
proc read_constraints {} {
  read_sdc constraints/${::level}_func.sdc
  if {[info exists ::layout_free_ports]} {
    unset_case_analysis [get_ports $::layout_free_ports]
  }
  if {[info exists ::timing_views]} return
  unset_case_analysis [get_ports scan_en]
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A*CLK"]
  set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $sram_clocks
}
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

# cut resistance
# The platform's wire values give the cuts of Metal1 to Metal5 2 ohm, where the technology LEF and sign-off
# give 20 (TopVia1 4, TopVia2 2.2). Given without a corner, as there, they are written into the technology,
# whose cuts extraction reads, so routed repair, the reports and the block's views had the vias at a tenth of
# sign-off's: at the top, answers into the slices read up to 0.44 ns better than at sign-off (record r26).
# The cuts take the LEF's values here, for extraction, and by corner below, for estimates.
set lef_cuts {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {via resistance} $lef_cuts {
  set_layer_rc -via $via -resistance [expr {$resistance / 1000.0}]
}

# wire capacitance by corner
# Where a level sets capacitance_scale, each corner's estimates and extraction rules take its factor on the
# kit's capacitance, as sign-off does.
set extraction_rules {}
foreach corner $corners {
  dict set extraction_rules $corner $platform/rcx_patterns.rules
}
if {[info exists capacitance_scale]} {
  set rc_file [open $platform/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    foreach line $rc_lines {
      if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
        {*}"$head[expr {$value * $scale}]$tail -corner $corner"
      }
    }
    foreach {via resistance} $lef_cuts {
      set_layer_rc -via $via -resistance [expr {$resistance / 1000.0}] -corner $corner
    }
    set rules_in [open $platform/rcx_patterns.rules]
    set rules_out [open $build/rcx_$corner.rules w]
    set table {}
    while {[gets $rules_in line] >= 0} {
      regexp {^Metal [0-9]+ ([A-Z]+)} $line -> table
      if {$table ne "RESOVER" && [scan $line "%g %g %g %g %s" distance coupling ground resistance extra] == 4} {
        set line "$distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance"
      }
      puts $rules_out $line
    }
    close $rules_in
    close $rules_out
    dict set extraction_rules $corner $build/rcx_$corner.rules
  }
}

# flops that capture an SRAM's read data, through buffers and inverters
proc read_capture_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_*dfrbpq*} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[read_capture_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

# slack and utilization of a stage
proc write_stage_report {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {sg13g2_fill_*} [$master getName]]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set report [open $::build/$stage.rpt w]
  puts $report [format "setup_wns_ns      %.3f" [sta::worst_slack -max]]
  puts $report [format "setup_tns_ns      %.3f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns_ns       %.3f" [sta::worst_slack -min]]
  puts $report [format "cell_area_um2     %.0f" $cell_area]
  puts $report [format "utilization_pct   %.1f" [expr {100.0 * $cell_area / $row_area}]]
  close $report
}
