# A metal-only change of the base's final database. The change's file for the level (ECO_CHANGE/LEVEL.tcl)
# names the spare cells that it takes, each input's new net and each output's new net, and the loads that move
# to another net. Cells, fill and placement stay as they are, so only the changed nets are routed again.
set ::clock_tree_built 1
set stage_input base.odb
source flow/load.tcl
source eco/patch_edits.tcl
source $::env(ECO_CHANGE)/$level.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched [patch_apply $block $patch_cells $patch_moves $patch_move_from]

# every net that gains or loses a pin is routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: nets routed again: [join [lsort [dict keys $touched]] { }]"

global_route -end_incremental
detailed_route -output_drc $build/patch_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end]
check_antennas

estimate_parasitics -global_routing
write_stage_report patch
write_db $build/7_patch.odb
