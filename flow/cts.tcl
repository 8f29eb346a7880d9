set stage_input 4_place.odb
source flow/load.tcl

# SRAM clocks ahead of their capture flops
# The read data arrive late in the cycle, so the flops that capture them are clocked later than the macro
# by sram_clock_advance. The tree builds this latency as skew.
set capture_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach flop [read_capture_flops [$iterm getNet]] {
        lappend capture_pins [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]
      }
    }
  }
}
puts "capture flops behind the SRAMs: [llength $capture_pins]"
set_clock_latency $sram_clock_advance $capture_pins

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_sink_slew $cts_max_sink_slew -latency_as_skew

# constraints behind the tree
# Port delays count from the mean clock arrival that the constraints find, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.rpt
write_stage_report cts

write_db $build/5_cts.odb
write_verilog $build/cts.v
