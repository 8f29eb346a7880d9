set ::clock_tree_built 1
set stage_input 6_route.odb
source flow/load.tcl

# netlist, layout and parasitics
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/final_power.v
# The report is taken at the slow corner with its own capacitance, as sign-off reads it.
extract_parasitics -ext_model_file [dict get $extraction_rules slow]
write_spef $build/final.spef
read_spef $build/final.spef
write_sdc $build/final.sdc

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/final_timing.rpt
write_stage_report final
