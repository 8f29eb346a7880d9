set ::clock_tree_built 1
# the routed database, or a metal-only change of it
set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_route.odb"}]
source flow/load.tcl

# netlist, layout and parasitics
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/final_power.v
# The report takes each corner with its own extraction, as sign-off reads them. With the slow corner's
# parasitics at both corners, the top's fast hold read 0.012 ns short on ports that sign-off passed.
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
  write_spef $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}
# The port budgets count from the mean clock arrival, which the constraints take from the wires that the
# timer holds when they are read, so they are read again behind the parasitics, as at the routed stage and
# at sign-off; without, the final report read a port's path up to 0.07 ns better than there (record r26).
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
write_sdc $build/final.sdc

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/final_timing.rpt
write_stage_report final
