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
