# outline by query
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set core_middle [ord::dbu_to_microns [$core yCenter]]

set slices [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $block_masters} { set inst } else continue }]
set slices_east [tcl::mathfunc::max {*}[lmap inst $slices { ord::dbu_to_microns [[$inst getBBox] xMax] }]]
set spine_line [expr {($slices_east + $macro_halo + $core_east) / 2}]
set band_south [tcl::mathfunc::max {*}[lmap inst $slices {
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMax]] > $core_middle} continue
  ord::dbu_to_microns [$box yMax]
}]]
set band_north [tcl::mathfunc::min {*}[lmap inst $slices {
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $core_middle} continue
  ord::dbu_to_microns [$box yMin]
}]]
set band_line [expr {($band_south + $band_north) / 2}]

proc split_levels {length breadth} {
  expr {max(1, round(log($length / $breadth) / log(2)))}
}

proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# core clock
# The clock enters on the north edge above the spine and runs down the spine to the level of the band's
# middle. There it splits into the slices' branch and the top's own registers. The slices' branch is a
# binary tree over their clock pins, which lie in pairs about the band, so each pin is the same length of
# trunk from the split. The registers' branch feeds two split trees, one along the band's centre line and
# one along the spine, and takes the delay that brings the top's registers level with the slices' own.
set core_sinks [clock_sinks $clock_port_net]
set entry_point [pin_point [$block findBTerm clk]]
lset entry_point 1 [expr {$core_north - 2.0}]
set split_point [list $spine_line $band_line]
set entry [add_clock_buffer clock_entry $clock_port_net $entry_point]
set split [lay_clock_run $entry $entry_point $split_point clock_feed]

# slices' branch, one buffer beside each slice's clock pin
set slice_pins [lmap inst $slices { $inst findITerm clk }]
set slice_points [lmap iterm $slice_pins {
  set box [$iterm getBBox]
  list [expr {[ord::dbu_to_microns [$box xMax]] + $clock_pin_offset}] [ord::dbu_to_microns [$box yCenter]]
}]
foreach iterm $slice_pins net [lay_point_tree $split $split_point $slice_points clock_slice] {
  move_sink $iterm $net
}

# registers' branch
set registers [add_clock_buffer clock_registers $split $split_point]
dict set shared_delay_roots clk [$registers getName]
set band_west [list $core_west $band_line]
set band_east [list $spine_line $band_line]
set band_feed [lay_clock_run $registers $split_point [list [expr {($core_west + $spine_line) / 2}] $band_line] clock_band_feed]
set band_taps [lay_split_tree $band_feed $band_west $band_east \
  [split_levels [expr {$spine_line - $core_west}] [expr {$band_north - $band_south}]] clock_band]
set spine_feed [lay_clock_run $registers $split_point [list $spine_line $core_middle] clock_spine_feed]
set spine_taps [lay_split_tree $spine_feed [list $spine_line $core_south] [list $spine_line $core_north] \
  [split_levels [expr {$core_north - $core_south}] [expr {$core_east - $slices_east - $macro_halo}]] clock_spine]

set taps [concat $band_taps $spine_taps]
dict set tap_groups clk [lmap tap $taps { [lindex $tap 0] getName }]
foreach sink $core_sinks {
  lassign $sink iterm x y
  if {$iterm in $slice_pins} continue
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {
    list [lindex $tap 0] [expr {hypot([lindex $tap 1 0] - $x, [lindex $tap 1 1] - $y)}]
  }]] 0 0]
  move_sink $iterm $nearest
}

# The top's registers are raised to the slices' own: each slice's pin arrival at the slow corner plus the
# slice's insertion as its view gives it.
proc clock_target {clock} {
  if {$clock ne "clk"} {
    return 0.0
  }
  set arrivals {}
  foreach inst $::slices {
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [clock_arrival $pin slow]
    set insertion [view_insertion $pin slow]
    puts [format "slice %s: pin %.3f ns, view %.3f ns" [$inst getName] $arrival $insertion]
    lappend arrivals [expr {$arrival + $insertion}]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# APB clock
# pclk reaches only the APB slave and its side of the crossing in the band's east part, so the trunk runs
# from its pin to the middle of those registers, where one tap feeds them.
set apb_net [[$block findBTerm pclk] getNet]
set apb_sinks [clock_sinks $apb_net]
set apb_entry_point [pin_point [$block findBTerm pclk]]
lset apb_entry_point 1 [expr {$core_north - 2.0}]
set apb_middle [list [expr {[tcl::mathop::+ {*}[lmap sink $apb_sinks { lindex $sink 1 }]] / [llength $apb_sinks]}] \
  [expr {[tcl::mathop::+ {*}[lmap sink $apb_sinks { lindex $sink 2 }]] / [llength $apb_sinks]}]]
set apb_entry [add_clock_buffer apb_clock_entry $apb_net $apb_entry_point]
set apb_tap [lay_clock_run $apb_entry $apb_entry_point $apb_middle apb_clock_feed]
dict set tap_groups pclk [list [$apb_tap getName]]
foreach sink $apb_sinks {
  move_sink [lindex $sink 0] $apb_tap
}
