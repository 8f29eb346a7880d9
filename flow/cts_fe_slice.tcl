# stripe trunk
# The clock pin sits at the middle of the east edge. The trunk runs west along the stripe's centre line to
# the middle of the stripe, and from there a binary tree along the same line splits it into equal regions,
# so every tap lies the same length of trunk from the pin. The regions are about as wide as the stripe is
# tall, which gives eight on today's stripe.
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set centre_line [ord::dbu_to_microns [$core yCenter]]
set split_levels [expr {max(1, round(log(double([$core dx]) / [$core dy]) / log(2)))}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry [list [expr {min([ord::dbu_to_microns [$pin_box xCenter]], $east) - 2.0}] $centre_line]
set middle [list [expr {($west + $east) / 2}] $centre_line]

set sinks [clock_sinks $clock_port_net]
set root [add_clock_buffer clock_entry $clock_port_net $entry]
set feed [lay_clock_run $root $entry $middle clock_feed]
set taps [lay_split_tree $feed [list $west $centre_line] [list $east $centre_line] $split_levels clock_split]

# each register, gate and macro clock goes to the nearest tap
dict set tap_groups clk [lmap tap $taps { [lindex $tap 0] getName }]
foreach sink $sinks {
  lassign $sink iterm x y
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps { list [lindex $tap 0] [expr {abs([lindex $tap 1 0] - $x)}] }]] 0 0]
  move_sink $iterm $nearest
}
