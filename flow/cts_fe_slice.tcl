# stripe trunk
# The clock pin sits at the middle of the east edge. The trunk runs west along the stripe's centre line to
# the middle of the stripe, and from there a binary tree along the same line splits it into equal regions,
# so every tap lies the same length of trunk from the pin. The regions are about as wide as the stripe is
# tall, which gives eight on today's stripe.
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set width [expr {$east - $west}]
set height [expr {[ord::dbu_to_microns [$core dy]]}]
set centre_line [expr {[ord::dbu_to_microns [$core yCenter]]}]
set split_levels [expr {max(1, round(log($width / $height) / log(2)))}]
set region_width [expr {$width / (1 << $split_levels)}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry [list [expr {min([ord::dbu_to_microns [$pin_box xCenter]], $east) - 2.0}] $centre_line]

# sinks of the port, to be moved to the taps
set sinks [clock_sinks $clock_port_net]

set root [add_clock_buffer clock_entry $clock_port_net $entry]
set middle [list [expr {$west + $width / 2}] $centre_line]
set feed [lay_clock_run $root $entry $middle clock_feed]

# binary split along the centre line, level by level
set nodes [list [list $feed [lindex $middle 0]]]
for {set level_index 1} {$level_index <= $split_levels} {incr level_index} {
  set offset [expr {$width / (1 << ($level_index + 1))}]
  set next {}
  foreach node $nodes {
    lassign $node net x
    foreach side {west east} sign {-1 1} {
      set target [expr {$x + $sign * $offset}]
      set name clock_split${level_index}_[expr {int(($target - $west) / $region_width)}]
      lappend next [list [lay_clock_run $net [list $x $centre_line] [list $target $centre_line] $name] $target]
    }
  }
  set nodes $next
}

# each register, gate and macro clock goes to the tap of its region
foreach node $nodes {
  lappend tap_nets [[lindex $node 0] getName]
}
foreach sink $sinks {
  lassign $sink iterm x y
  set tap [lindex [lsort -real -index 1 [lmap node $nodes { list [lindex $node 0] [expr {abs([lindex $node 1] - $x)}] }]] 0 0]
  move_sink $iterm $tap
}
