# outline
# The four way SRAMs form a 2x2 cluster at the west end, whose rows and halos are kept out of the cell area.
set sram [lindex $macro_masters 0]
set sram_width [ord::dbu_to_microns [[$db findMaster $sram] getWidth]]
set sram_height [ord::dbu_to_microns [[$db findMaster $sram] getHeight]]
set core_height [expr {$core_rows * $row_height}]
set cluster_width [snap [expr {2 * $sram_width + $macro_gap + $macro_halo}] $site_width]
set kept_out [expr {2 * $cluster_width * [snap [expr {$sram_height + $macro_halo}] $row_height]}]
set core_width [snap [expr {($cell_area / $utilization + $kept_out) / $core_height}] $site_width]
if {[info exists die_width_um]} {
  set core_width [expr {$die_width_um - 2 * $core_margin_x}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $row_height [expr {$die_width - $core_margin_x}] [expr {$die_height - $row_height}]]
set die [$block getDieArea]
set core [$block getCoreArea]
make_routing_tracks

# way SRAMs
# The north row faces south and the south row north, across the bank band with the read-data capture.
set ways [macros_of $sram]
set west [ord::dbu_to_microns [$core xMin]]
set east [expr {$west + [snap [expr {$sram_width + $macro_gap}] $site_width]}]
set south [ord::dbu_to_microns [$core yMin]]
set north [expr {[ord::dbu_to_microns [$core yMax]] - $sram_height}]
foreach inst $ways x [list $west $east $west $east] y [list $north $north $south $south] orient {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
set band_bottom [expr {$south + $sram_height + $macro_halo}]
set band_top [expr {$north - $macro_halo}]

# pins
# Descriptors enter the band at its west end, every other pin faces the spine. The clock enters at the
# middle of the east edge, where the clock trunk starts along the stripe's centre line.
set descriptor_ports [port_names {desc_*}]
set clock_ports [port_names clk]
set other_ports [lmap name [port_names *] { if {$name in [concat $descriptor_ports $clock_ports]} continue; set name }]
set_io_pin_constraint -pin_names $descriptor_ports -region left:[format %.2f $band_bottom]-[format %.2f $band_top]
set_io_pin_constraint -pin_names $other_ports -region right:*
set core_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set_io_pin_constraint -pin_names $clock_ports -region right:[format %.2f [expr {$core_middle - 2.0}]]-[format %.2f [expr {$core_middle + 2.0}]]
