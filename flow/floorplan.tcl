set stage_input synth.v
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# cell area after the scan swap
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq "sg13g2_dfrbpq_1"} {
    set master $scan_flop
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc macros_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc report_floorplan {cell_area free_area} {
  set report [open $::build/floorplan.rpt w]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $report [format "die_um            %.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "core_um           %.2f x %.2f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $report [format "cell_area_um2     %.0f" $cell_area]
  puts $report [format "free_area_um2     %.0f" $free_area]
  puts $report [format "utilization_pct   %.1f" [expr {100.0 * $cell_area / $free_area}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report [format "macro %-40s %-34s %-3s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  close $report
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# tracks
# Metal1 to Metal5 use one grid that matches the cells' pins.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

source flow/floorplan_$level.tcl
source flow/revision.tcl

# keep-outs round the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers
# A level with a pin list sets each pin that the placer would set at the place that the list gives, as an
# earlier release placed it, so that its pins stay where chip integration has them. Every such pin must be
# in the list.
if {[info exists pin_list]} {
  set file [open $pin_list]
  set listed 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} {
      error "floorplan: $pin_list: unreadable line '$line'"
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: $pin_list names $name, which is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr listed
  }
  close $file
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "floorplan: [llength $unplaced] pins are not in $pin_list: [lrange $unplaced 0 9]"
  }
  puts "floorplan: $listed pins set from $pin_list"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
}

# utilization against the rows left after the keep-outs and blockages
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[$box dx] * double([$box dy])}]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    set width [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
    set height [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - double($width) * $height}]
    }
  }
  set free_area [expr {$free_area + $area / pow([$block getDbUnitsPerMicron], 2)}]
}
report_floorplan $cell_area $free_area

write_db $build/1_floorplan.odb
write_verilog $build/floorplan.v
