# gatesyn tools/synth.tcl LEVEL OUTPUT_FOLDER RTL_FILES..
lassign $argv level output
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# libraries, the macros' last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(BUILD_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(BUILD_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# cells left out
# Every flop must have the scan twin sg13g2_sdfrbpq_1, which is swapped in after the floorplan, so only
# sg13g2_dfrbpq_1 is left among the registers.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
# The library bars the clock gate, which the wrapper instantiates.
unset_dont_use sg13g2_slgcp_1

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {$level eq "maduraite_fe"} {
  read_rtl -top maduraite_fe -blackbox fe_slice {*}$rtl_files
} else {
  read_rtl -top $level {*}$rtl_files
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -effort high -stages $output/stages
report_results
report_results > $output/synth_results.rpt
report_cell_usage -flat > $output/synth_cells.rpt
write_netlist $output/synth.v

# cell counts
set counts [dict create total 0 logic_cells 0 buffer 0 tie 0 register 0 clock_gate 0 macro 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro] || [string match RM_* $master]} {
    dict incr counts macro
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match sg13g2_tie* $master]} {
    dict incr counts tie
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffer
  } elseif {[string match sg13g2_slgcp* $master]} {
    dict incr counts clock_gate
    dict incr counts logic_cells
  } elseif {[string match sg13g2_*df* $master]} {
    dict incr counts register
    dict incr counts logic_cells
  } else {
    dict incr counts logic_cells
  }
}
set report [open $output/synth_counts.rpt w]
dict for {kind number} $counts {
  puts $report [format "%-12s %8d" $kind $number]
}
puts $report [format "%-12s %8.0f" cell_area_um2 $area]
close $report
