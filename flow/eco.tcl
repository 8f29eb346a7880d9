# An ECO round on the routed database. The edits come from a script named by ECO_EDITS (an odb or
# sizing script); without one, the round repairs timing on the routed design.
set ::clock_tree_built 1
set stage_input 6_route.odb
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  estimate_parasitics -global_routing
  repair_timing -setup -hold
}
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer [lindex [split $signal_layers -] end]
filler_placement $fill_cells
global_connect
check_placement
check_antennas

estimate_parasitics -global_routing
write_stage_report eco

write_db $build/7_eco.odb
