# outline
# Four slice stripes fill the west part, the spine lies east of them and the north band above them. The die
# is 3:2, so the band takes the height that the slices leave.
set slices [macros_of $block_masters]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set die_width [snap [expr {$slice_width + $channel + $spine_width + 2 * $core_margin_x}] $site_width]
set die_height [snap [expr {$die_width / $aspect}] $row_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $row_height [expr {$die_width - $core_margin_x}] [expr {$die_height - $row_height}]]
set core [$block getCoreArea]
make_routing_tracks
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# slices
# Slice 0 lies at the south edge. The channels between the stripes carry no cells.
foreach inst $slices {
  set index [string index [$inst getName] end]
  set y [expr {$core_south + $index * ($slice_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  if {$index > 0} {
    create_blockage -region [list $core_west [expr {$y - $channel}] [expr {$core_west + $slice_width}] $y]
  }
}
set spine_west [expr {$core_west + $slice_width + $channel}]
set band_south [expr {$core_south + 4 * $slice_height + 3 * $channel + $channel}]

# VLAN and MEP SRAMs
# The upper row (VLAN 0, VLAN 1, MEP) faces south and the lower row (VLAN 2, VLAN 3) north, across the strip
# that holds the VLAN read-data capture and lane select.
set vlan_srams [macros_of [lindex $macro_masters 0]]
set mep_sram [lindex [macros_of [lindex $macro_masters 1]] 0]
set vlan_width [ord::dbu_to_microns [[[lindex $vlan_srams 0] getMaster] getWidth]]
set vlan_height [ord::dbu_to_microns [[[lindex $vlan_srams 0] getMaster] getHeight]]
set mep_height [ord::dbu_to_microns [[$mep_sram getMaster] getHeight]]
set step [snap [expr {$vlan_width + $macro_gap}] $site_width]
set upper [expr {$core_north - $vlan_height}]
set lower [expr {$upper - $vlan_strip - $vlan_height}]
if {$lower < $band_south} {
  error "floorplan: the band is [expr {$core_north - $band_south}] um tall, too short for both SRAM rows"
}
foreach inst $vlan_srams x [list $core_west [expr {$core_west + $step}] $core_west [expr {$core_west + $step}]] \
    y [list $upper $upper $lower $lower] orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
place_macro -macro_name [$mep_sram getName] -location [list [expr {$core_west + 2 * $step}] [expr {$core_north - $mep_height}]] \
  -orientation R0 -exact
$mep_sram setPlacementStatus FIRM
set upper_row_east [expr {$core_west + 3 * $step}]

# descriptor pins
# Each top port lies at the west edge, level with the slice pin that it feeds.
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![string match {desc_*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not wired to one port"
    }
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$pin getGeometry] 0]
    set y [expr {[ord::dbu_to_microns [[$iterm getBBox] yCenter]]}]
    place_pin -pin_name [[lindex $ports 0] getName] -layer [[$shape getTechLayer] getName] \
      -location [list 0 $y] -pin_size [list 0.6 [ord::dbu_to_microns [$shape dy]]]
  }
}

# other pins
# Results leave on the east edge level with their slice, software, OAM and clocks on the north edge east of
# the upper SRAM row, and the test ports at the foot of the spine.
foreach index {0 1 2 3} {
  set y [expr {$core_south + $index * ($slice_height + $channel)}]
  set_io_pin_constraint -pin_names [port_names res${index}_*] \
    -region right:[format %.2f $y]-[format %.2f [expr {$y + $slice_height}]]
}
set_io_pin_constraint -pin_names [port_names {apb_* oam_* clk pclk rst_n presetn}] \
  -region top:[format %.2f $upper_row_east]-[format %.2f $core_east]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out* mbist_*}] \
  -region bottom:[format %.2f $spine_west]-[format %.2f $core_east]
