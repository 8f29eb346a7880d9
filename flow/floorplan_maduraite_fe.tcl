# outline
# The band with the VLAN and MEP SRAMs lies across the middle of the die, between slices 1 and 2, so that
# each slice's crossbar, VLAN and control traffic only runs from its own stripe to the middle. Slices 0 and
# 1 stand south of the band, slices 2 and 3 north of it, and the spine runs along the east edge. Slices
# abut in pairs, since each keeps a row height free inside its edges and no top wire runs between them.
set slices [macros_of $block_masters]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set vlan_srams [macros_of [lindex $macro_masters 0]]
set mep_sram [lindex [macros_of [lindex $macro_masters 1]] 0]
set vlan_width [ord::dbu_to_microns [[[lindex $vlan_srams 0] getMaster] getWidth]]
set vlan_height [ord::dbu_to_microns [[[lindex $vlan_srams 0] getMaster] getHeight]]
set mep_width [ord::dbu_to_microns [[$mep_sram getMaster] getWidth]]
set mep_height [ord::dbu_to_microns [[$mep_sram getMaster] getHeight]]
set step [snap [expr {$vlan_width + $macro_gap}] $site_width]

# rows lost to the slices, the SRAMs and their keep-outs
# Every block is placed from the west edge of the core and from its south or north edge, so the rows that
# they take do not depend on the die size. Both halves of the band are alike. Distances count from the
# south or north edge of the core, whose height is a whole number of rows.
proc kept_rows {near far} {
  expr {[snap $far $::row_height] - floor($near / $::row_height + 1e-6) * $::row_height}
}
set slice_far [snap [expr {2 * $slice_height + $macro_halo}] $row_height]
set sram_far [expr {2 * $slice_height + 2 * $macro_halo + $vlan_height}]
set slice_pairs [expr {2 * ($slice_width + $macro_halo) * $slice_far}]
set sram_rows [expr {2 * ($step + $vlan_width + $macro_halo) * [kept_rows $slice_far $sram_far]}]
set mep_area [expr {($mep_width + $macro_halo) * [kept_rows $slice_far [expr {2 * $slice_height + 2 * $macro_halo + $mep_height}]]}]
set kept_out [expr {$slice_pairs + $sram_rows + $mep_area}]

# The die is 3:2. It is at least as wide as the slices and the spine that their traffic needs, and at least
# as tall as the slices and the band with its narrowest strip. It then grows a site at a time until the rows
# left hold the top's cells at the target utilization, but not past the specification's outline
# (max_die_area). The spine takes any growth in width and the strip between the SRAM rows any growth in
# height. Room for routing comes first, so where the spine and the strip alone need more than the outline,
# the die follows them and the floorplan says so.
proc die_height_of {die_width} {
  snap [expr {$die_width / $::aspect}] $::row_height
}
proc strip_of {die_width} {
  expr {[die_height_of $die_width] - 2 * $::row_height - 4 * $::slice_height - 2 * ($::macro_halo + $::vlan_height)}
}
proc free_of {die_width} {
  expr {($die_width - 2 * $::core_margin_x) * ([die_height_of $die_width] - 2 * $::row_height) - $::kept_out}
}
proc within_outline {die_width} {
  expr {$die_width * [die_height_of $die_width] <= $::max_die_area}
}
set buffer_column [snap $port_buffer_column $site_width]
set die_width [snap [expr {$buffer_column + $slice_width + $macro_halo + $spine_width + 2 * $core_margin_x}] $site_width]
while {[strip_of $die_width] < $min_strip || ([free_of $die_width] < $cell_area / $utilization
    && [within_outline [expr {$die_width + $site_width}]])} {
  set die_width [expr {$die_width + $site_width}]
}
if {[info exists die_width_um]} {
  set die_width $die_width_um
}
set die_height [die_height_of $die_width]
set spine [expr {$die_width - 2 * $core_margin_x - $buffer_column - $slice_width - $macro_halo}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), spine %.1f um, strip %.1f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $spine [strip_of $die_width] \
  [expr {100.0 * $cell_area / [free_of $die_width]}]]
if {![within_outline $die_width]} {
  puts [format "floorplan: over the outline of %.2f mm2, since slices of %.2f x %.2f um need a spine of %.1f um and a strip of %.1f um" \
    [expr {$max_die_area / 1e6}] $slice_width $slice_height $spine_width $min_strip]
}
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $row_height [expr {$die_width - $core_margin_x}] [expr {$die_height - $row_height}]]
set core [$block getCoreArea]
make_routing_tracks
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# slices
# The descriptor port buffers stand in a column between the west edge and the slices.
set slice_west [expr {$core_west + $buffer_column}]
foreach inst $slices {
  set index [string index [$inst getName] end]
  if {$index < 2} {
    set y [expr {$core_south + $index * $slice_height}]
  } else {
    set y [expr {$core_north - (4 - $index) * $slice_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $slice_west $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set spine_west [expr {$slice_west + $slice_width + $macro_halo}]
set band_south [expr {$core_south + 2 * $slice_height}]
set band_north [expr {$core_north - 2 * $slice_height}]

# VLAN and MEP SRAMs
# The upper row (VLAN 0, VLAN 1, MEP) faces south and the lower row (VLAN 2, VLAN 3) north, across the strip
# that holds the VLAN read-data capture and lane select. The MEP SRAM lines up its north edge with the upper
# row's. Lined up by its pin edge, it left a pocket of rows above it that wires reached only round its ends
# (a 0.35 pF net with 1.27 ns of slew, run r17), and now the strip widens beneath it instead.
set upper [expr {$band_north - $macro_halo - $vlan_height}]
set lower [expr {$band_south + $macro_halo}]
foreach inst $vlan_srams x [list $core_west [expr {$core_west + $step}] $core_west [expr {$core_west + $step}]] \
    y [list $upper $upper $lower $lower] orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set mep_south [expr {$upper + $vlan_height - $mep_height}]
place_macro -macro_name [$mep_sram getName] -location [list [expr {$core_west + 2 * $step}] $mep_south] -orientation R0 -exact
$mep_sram setPlacementStatus FIRM

# Metal1 keep-out round the SRAMs
# The router spaces a macro's obstruction as a minimum-width shape (0.18 um), but the SRAMs' own Metal1 along
# their edges is wide and needs 0.22 um (M1.e). One halo from the slices, both rows have their pin edges
# 0.28 um from a Metal1 track, where wires would end up 0.20 um from that metal. An obstruction 0.04 um
# larger than each SRAM keeps them the 0.22 um away.
set metal1 [[$db getTech] findLayer Metal1]
set keep_out [ord::microns_to_dbu 0.04]
foreach inst [concat $vlan_srams [list $mep_sram]] {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# descriptor pins
# Each top port lies at the west edge, level with the first shape of the slice pin that it feeds, since the
# abstract may add the slice's own wires to the pin.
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
    set y [ord::dbu_to_microns [expr {[lindex [$inst getLocation] 1] + [$shape yCenter]}]]
    place_pin -pin_name [[lindex $ports 0] getName] -layer [[$shape getTechLayer] getName] \
      -location [list 0 $y] -pin_size [list 0.6 [ord::dbu_to_microns [$shape dy]]]
  }
}

# other pins
# Results leave on the east edge level with their slice, software, OAM, clocks and resets on the north edge
# above the spine, and the test ports at the foot of the spine.
foreach inst $slices {
  set box [$inst getBBox]
  set index [string index [$inst getName] end]
  set_io_pin_constraint -pin_names [port_names res${index}_*] \
    -region right:[format %.2f [ord::dbu_to_microns [$box yMin]]]-[format %.2f [ord::dbu_to_microns [$box yMax]]]
}
set_io_pin_constraint -pin_names [port_names {apb_* oam_* clk pclk rst_n presetn}] \
  -region top:[format %.2f $spine_west]-[format %.2f $core_east]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out* mbist_*}] \
  -region bottom:[format %.2f $spine_west]-[format %.2f $core_east]
