set stage_input 3_pdn.odb
source flow/load.tcl

# read-data capture along the pin edges
# Each SRAM's capture flops stand in the two rows beside its pin edge, each flop level with its own pin,
# so that the read data have the shortest wire. They are fixed before the cells are spread.
set block [ord::get_db_block]
set captured 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni $macro_masters} continue
  set box [$sram getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set beside {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$sram getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend beside [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {[$sram getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend beside [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set beside [lmap entry [lsort -integer -index 0 $beside] { lindex $entry 1 }]
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set flops [read_capture_flops [$iterm getNet]]
    if {[llength $flops] != 1} continue
    set flop [lindex $flops 0]
    regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
    set row [lindex $beside [expr {$bit % 2}]]
    set width [[$flop getMaster] getWidth]
    set x [expr {[[$iterm getBBox] xCenter] - $width / 2}]
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    incr captured
  }
}
puts "read-data capture flops fixed: $captured"

# port column kept for the port buffers
# Global placement filled the rows between the west edge and the slices with VLAN and memory-test cells from
# the band (about 10,000 um2 beside a 72 um strip), whose wires then ran the height of the column and left
# the global route short of tracks there. The column is blocked while the cells are spread, and the port
# buffers take it afterwards.
set column_blockages {}
if {[info exists port_buffer_column]} {
  set core [$block getCoreArea]
  set column_east [expr {[$core xMin] + [ord::microns_to_dbu $port_buffer_column]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend column_blockages [odb::dbBlockage_create $block [$core xMin] [$box yMin] $column_east [$box yMax]]
  }
}

global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $column_blockages {
  odb::dbBlockage_destroy $blockage
}

# port buffers
if {[info exists port_buffers_per_row]} {
  source flow/port_buffers.tcl
}
if {[info exists port_buffer_cell]} {
  set_opt_config -keep_port_buffers 1
  buffer_ports -buffer_cell $port_buffer_cell

  # Input buffers held at their pins
  # Timing-driven placement buffers some input nets where their loads lie, and buffer_ports keeps such a
  # lone repeater, up to a millimetre from the pin; setup and hold repair also take an input's buffer out
  # and buffer the port's net again. The pin then drives that wire, which the level's timing model holds
  # as one lumped pin capacitance, reading the input's hold slack better than the block's own. Each input
  # whose net has no buffer of its own at the pin gets one there. Every input's buffer is legalized once,
  # then fixed, and it and the port's net stay as they are, so that repairs buffer behind it.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
  set reach [ord::microns_to_dbu $port_buffer_reach]
  set held_ports {}
  set inserted {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$port getName] in $clock_ports || [llength [$net getITerms]] == 0} continue
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set loads [$net getITerms]
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] load_x load_y
    if {[llength $loads] != 1 || [[$inst getMaster] getName] ne $port_buffer_cell
        || abs($load_x - $x) + abs($load_y - $y) > $reach} {
      regsub -all {[^A-Za-z0-9_]} [$port getName] _ base
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer_$base -net_name port_net_$base
      lappend inserted [$port getName]
    }
    lappend held_ports $port
  }
  detailed_placement
  set held_buffers {}
  set held_nets {}
  set farthest 0
  foreach port $held_ports {
    set net [$port getNet]
    set inst [[lindex [$net getITerms] 0] getInst]
    $inst setPlacementStatus FIRM
    lappend held_buffers [$inst getName]
    lappend held_nets [$net getName]
    set box [$port getBBox]
    lassign [$inst getLocation] load_x load_y
    set farthest [expr {max($farthest, abs($load_x - [$box xCenter]) + abs($load_y - [$box yCenter]))}]
  }
  set_dont_touch [get_cells $held_buffers]
  set_dont_touch [get_nets $held_nets]
  puts "input buffers held at their pins: [llength $held_buffers], [llength $inserted] of them added ([join $inserted { }]); farthest [format %.1f [ord::dbu_to_microns $farthest]] um from its pin"
}

estimate_parasitics -placement
repair_design
repair_timing -setup
if {[info exists tie_per_load] && $tie_per_load} {
  source flow/tie_cells.tcl
}

# revision field and spare groups
source flow/revision.tcl
source flow/spares.tcl
detailed_placement
improve_placement
if {[revision_settle] > 0} {
  detailed_placement
}
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build/place_timing.rpt
write_stage_report place

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/placed.v
