set stage_input 2_scan.odb
source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and top straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$level eq "maduraite_fe"} {
  # TopMetal2 straps run the width of the die and are fed at both ends. A strap pair keeps 5 um between
  # its lines, so the kit's rule on wide TopMetal2 lines side by side holds.
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -spacing $top_strap_spacing -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM supplies
# Each SRAM's supply pins run upright on Metal4, VDD! and VSS! along its pin edge and VDDARRAY! over the
# array. Metal5 straps cross them, close together along the pin edge and only for VDD over the array, so
# that most of the macro stays free for signals. Offsets count from the pin edge, which is at the bottom
# at R0 and at the top at MX.
proc sram_straps {grid height orient net offset pitch count} {
  set span [expr {($count - 1) * $pitch + $::sram_strap_width}]
  if {$orient eq "MX"} {
    set offset [expr {$height - $offset - $span}]
  }
  add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width $::sram_strap_width -pitch $pitch \
    -offset $offset -number_of_straps $count
}

foreach sram $macro_masters {
  set height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram] getHeight]]
  set orients [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    $inst getOrient
  }]]
  foreach orient $orients {
    set grid ${sram}_$orient
    define_pdn_grid -name $grid -macro -cells $sram -orient $orient -grid_over_boundary
    sram_straps $grid $height $orient {VDD VSS} {*}$sram_edge_straps
    sram_straps $grid $height $orient VDD {*}$sram_array_straps
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

# slices
# The top's TopMetal2 straps drop onto each slice's TopMetal1 straps.
foreach slice $block_masters {
  define_pdn_grid -name $slice -macro -cells $slice -grid_over_boundary
  add_pdn_connect -grid $slice -layers {TopMetal1 TopMetal2}
}

pdngen

write_db $build/3_pdn.odb
