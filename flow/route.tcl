set ::clock_tree_built 1
set stage_input 5_cts.odb
source flow/load.tcl

# antenna diodes at the blocks
# A block's abstract carries no antenna values, so a diode goes beside each of its inputs and beside each
# gate that one of its outputs drives. Nets that run straight to a port of the die are left out, since they
# only span the gap to the edge, and so are the tie cells' nets, which only span the gap to their tie.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} continue
    if {[string match tie_net_* [$net getName]]} continue
    if {[$iterm isInputSignal]} {
      set pins [list $iterm]
    } else {
      set pins [lmap load [$net getITerms] { if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { set load } else continue }]
    }
    foreach pin $pins {
      set cell [odb::dbInst_create $block $diode "block_antenna_$diodes"]
      set box [$pin getBBox]
      $cell setLocation [$box xCenter] [$box yCenter]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
  }
}
if {$diodes > 0} {
  puts "antenna diodes at blocks: $diodes"
  global_connect
  detailed_placement
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  global_route -congestion_report_file $build/congestion.rpt -allow_congestion
} else {
  global_route -congestion_report_file $build/congestion.rpt
}

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -hold

# A floorplan is judged at global route: there the run can stop, with its guides and database.
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  report_worst_slack -max
  report_worst_slack -min
  write_guides $build/6_global_route.guide
  write_db $build/6_global_route.odb
  write_def $build/6_global_route.def
  exit
}

# antenna diodes on the global routes
if {[info exists antenna_margin]} {
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
} else {
  repair_antennas sg13g2_antennanp
}
detailed_placement
check_placement

# detailed route, then repair on extracted wires
set top_layer [lindex [split $signal_layers -] end]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer
# Repair extracts by the slow corner's rules, where setup binds.
extract_parasitics -ext_model_file [dict get $extraction_rules slow] -for_timing
read_constraints
set routed_repair [list -extract_args "-ext_model_file [dict get $extraction_rules slow] -exact"]
if {[info exists routed_repair_options]} {
  lappend routed_repair {*}$routed_repair_options
}
repair_routed_timing {*}$routed_repair

# antennas that the detailed routes still break
# Detours round the band's SRAMs can lengthen a net well past its global route, so the routed wires are
# checked again and given diodes, a few rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer
}

# nets that the router leaves with violations
# A net that the router can't mend in its own passes is unrouted and routed again alone, once, with the
# wires of every other net in place.
detailed_route -check_only -output_drc $build/route_drc_left.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer
set left_nets {}
set report [open $build/route_drc_left.rpt]
foreach line [split [read $report] \n] {
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string range $source 4 end]
    if {$name ni $left_nets} {
      lappend left_nets $name
    }
  }
}
close $report
if {[llength $left_nets] > 0} {
  puts "nets routed again: [join $left_nets {, }]"
  foreach name $left_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer
}

if {[llength $block_masters] > 0} {
  source flow/block_antennas.tcl
}

# fill, then a check of the whole route
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer
check_antennas

# each corner's parasitics, read again behind the constraints
foreach corner $corners {
  extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
  write_spef $build/route_$corner.spef
  read_spef -corner $corner $build/route_$corner.spef
}
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build/route_$corner.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build/route_timing.rpt
write_stage_report route

write_db $build/6_route.odb
write_verilog -remove_cells $fill_cells $build/routed.v
