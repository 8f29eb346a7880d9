set stage_input 4_place.odb
source flow/load.tcl
source flow/cts_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock_port_net [[$block findBTerm clk] getNet]

# clock buffers by hand
# Each buffer stands at a point of the trunk and drives a new net named after it. Detailed placement
# later moves it to the nearest free site.
proc add_clock_buffer {name input_net point {cell ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::clock_trunk_cell : $cell}]]
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  set x [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set y [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # a netlist keeps nets and cells in one name space
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets $output_net
  return $output_net
}

# A straight run of trunk from one point to another, with buffers spaced evenly at most
# clock_trunk_reach apart and the last at the far end. It returns the net of the last buffer.
proc lay_clock_run {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::clock_trunk_reach - 1e-6)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set net [add_clock_buffer ${name}_$step $net $point]
  }
  return $net
}

# A binary tree along a straight line. The net arrives at the middle of the line, and each level splits
# every branch in two, so that 2^levels taps stand at the middles of equal parts of the line, all the same
# length of trunk from the middle. It returns each tap's net and place.
proc lay_split_tree {net from to levels name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set nodes [list [list $net 0.5]]
  for {set level 1} {$level <= $levels} {incr level} {
    set offset [expr {1.0 / (1 << ($level + 1))}]
    set next {}
    foreach node $nodes {
      lassign $node node_net share
      set here [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      foreach sign {-1 1} {
        set target [expr {$share + $sign * $offset}]
        set there [list [expr {$x0 + $target * ($x1 - $x0)}] [expr {$y0 + $target * ($y1 - $y0)}]]
        set part [expr {int($target * (1 << $levels))}]
        lappend next [list [lay_clock_run $node_net $here $there ${name}${level}_$part] $target]
      }
    }
    set nodes $next
  }
  lmap node $nodes {
    lassign $node node_net share
    list $node_net [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
}

# A binary tree over given points: each branch splits its points in two halves along y and runs to the
# middle of each, down to one buffer at each point. It returns the buffers' nets in the order of the points.
proc lay_point_tree {net here points name} {
  if {[llength $points] == 1} {
    return [list $net]
  }
  set order [lsort -real -index 1 [lmap point $points { list [lsearch -exact $points $point] [lindex $point 1] }]]
  set half [expr {[llength $points] / 2}]
  set nets [lrepeat [llength $points] {}]
  foreach part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] side {0 1} {
    set members [lmap entry $part { lindex $points [lindex $entry 0] }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members { lindex $point 1 }]] / [llength $members]}]
    set branch [lay_clock_run $net $here [list $x $y] ${name}_$side]
    foreach entry $part result [lay_point_tree $branch [list $x $y] $members ${name}_$side] {
      lset nets [lindex $entry 0] $result
    }
  }
  return $nets
}

# clock pins of registers, gates and macros on a net, with their places
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  return $sinks
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# clock gates beside their loads
# A gate whose registers spread along the stripe further than clock_gate_span is copied, one copy for each
# stretch of that length, since one long gated net would need a slow tree of its own. Each gate or copy
# then goes to the centre of its registers.
proc place_clock_gate {inst loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gated_nets {}
set gate_copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [clock_sinks $gated]
  if {[llength $loads] == 0} continue
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($x_span, $y_span)}]
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set parts [expr {max(1, int(ceil($span / $clock_gate_span)))}]
  set share [expr {int(ceil(double([llength $loads]) / $parts))}]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }

  # A share of the registers can still straddle a gap, such as the top's memory test between the band and
  # the test pins at the spine's foot (one 950 um gated net with 0.256 ns of clock slew, run r21). Where the
  # level sets clock_gate_gap_cut, such a share is cut at its widest gap until it spans no more than
  # clock_gate_span.
  set spans_kept {}
  if {![info exists clock_gate_gap_cut] || !$clock_gate_gap_cut} {
    set spans_kept $groups
    set groups {}
  }
  while {[llength $groups] > 0} {
    set groups [lassign $groups group]
    set positions [lmap load $group { lindex $load $axis }]
    if {[lindex $positions end] - [lindex $positions 0] <= $clock_gate_span} {
      lappend spans_kept $group
      continue
    }
    set widest 0
    set cut 0
    for {set index 1} {$index < [llength $positions]} {incr index} {
      set gap [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    lappend groups [lrange $group 0 [expr {$cut - 1}]] [lrange $group $cut end]
  }
  set groups $spans_kept

  for {set part 1} {$part < [llength $groups]} {incr part} {
    set group [lindex $groups $part]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$part"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_copy$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $group {
      move_sink [lindex $load 0] $copy_net
    }
    place_clock_gate $copy $group
    lappend gated_nets [$copy_net getName]
    incr gate_copies
  }
  place_clock_gate $inst [lindex $groups 0]
  lappend gated_nets [$gated getName]
}
puts "clock gates beside their loads: [llength $gated_nets], of which copies: $gate_copies"

# the level's own trunk, which leaves its taps for the tree builder by clock in tap_groups
set trunk_buffers {}
set trunk_nets {}
set tap_groups {}
set shared_delay_roots {}
source flow/cts_$level.tcl
detailed_placement
check_placement
set tap_nets [concat {*}[dict values $tap_groups]]
puts "trunk buffers: [llength $trunk_buffers], taps: [llength $tap_nets]"

# trunk wiring
# The trunk runs on the thick upper layers at twice the width and spacing, so that its delay and coupling
# stay small and alike on every branch.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net $trunk_nets {
  if {[$net getName] in $tap_nets} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [lmap net $trunk_nets { if {[$net getName] in $tap_nets} continue; $net getName }]
set_dont_touch [lmap inst $trunk_buffers { $inst getName }]

# SRAM clocks ahead of their capture flops
# The read data arrive late in the cycle, so the flops that capture them are clocked later than the macro
# by sram_clock_advance. The tree builds this latency as skew.
set capture_flops [sram_capture_flops]
set capture_pins [lmap flop $capture_flops { get_pins -of_objects [get_cells $flop] -filter "name == CLK" }]
puts "capture flops behind the SRAMs: [llength $capture_pins]"
if {[llength $capture_pins]} {
  set_clock_latency $sram_clock_advance $capture_pins
}

# local trees below the gates, then below the taps
# Every tap and every gated net is named, or the builder would buffer the trunk again and leave gated
# registers without a tree. The gated trees come first, so that the taps' trees see their delay and
# balance against it.
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cts_cluster_size -buf_list $cts_buffer_cells \
  -root_buf $cts_gated_root_cell -max_sink_slew $cts_max_sink_slew -no_inverters -no_tree_balance
# gates beside their trees' roots
# A gate's output is weak, so once its tree is built the gate moves next to the tree's first buffer, and the
# tap's tree, built next, drives the longer wire to it.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [clock_sinks $gated]
  if {[llength $loads] != 1} continue
  lassign [lindex $loads 0] iterm x y
  if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} continue
  place_clock_gate $inst [list [list $iterm $x $y]]
  incr moved
}
puts "clock gates moved beside their trees' roots: $moved"
detailed_placement

clock_tree_synthesis -clk_nets $tap_nets -sink_clustering_size $cts_cluster_size -buf_list $cts_buffer_cells \
  -max_sink_slew $cts_max_sink_slew -max_skew $cts_max_skew -latency_as_skew -no_inverters -no_tree_balance

# sharper edges inside the local trees
# The builder aims only at the register pins, and some of its inner buffers drive several leaves at close to
# the limit, which routing then passes. Where a level names cts_sharpen_slew, every clock buffer whose loads
# see more than that at the slow corner takes the next size up.
if {[info exists cts_sharpen_slew]} {
  estimate_parasitics -placement
  set sharpened 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $cts_buffer_cells $master]
    if {$size < 0 || $size == [llength $cts_buffer_cells] - 1 || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set worst 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
      }
    }
    if {$worst > $cts_sharpen_slew} {
      replace_cell [get_cells [$inst getName]] [lindex $cts_buffer_cells [expr {$size + 1}]]
      incr sharpened
    }
  }
  puts "clock buffers sized up for their edges: $sharpened"
}

# taps evened out
# The regions' trees differ in depth and load, so each tap's registers are timed at the slow corner, and
# every tap that comes earlier than the latest gets delay buffers at its root, one at a time.
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] || $master in $::clock_gate_cells} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_pins_below [$output getNet]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_tap_arrival {net skip} {
  set arrivals {}
  foreach name [clock_pins_below $net] {
    set pin [get_pins $name]
    if {[get_full_name [$pin instance]] in $skip || [get_property [$pin instance] ref_name] in $::macro_masters} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}
}

# one delay buffer after a net's driver, which then drives only the buffer
proc delay_net {net name} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set box [[$driver getInst] getBBox]
  set point [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  set delayed [add_clock_buffer $name $net $point $::cts_tap_delay_cell]
  foreach load $loads {
    move_sink $load $delayed
  }
  estimate_parasitics -placement
  return $delayed
}

# The taps of each clock are raised to the latest of them, or to the level's own target where it names one
# (clock_target). A level may name a net above all of a clock's taps (shared_delay_roots), where the common
# part of the delay goes first.
unset_dont_touch [lmap inst $trunk_buffers { $inst getName }]
estimate_parasitics -placement
foreach {clock nets} $tap_groups {
  set means [lmap net $nets { mean_tap_arrival [$block findNet $net] $capture_flops }]
  set latest [tcl::mathfunc::max {*}$means]
  set target $latest
  if {[info procs clock_target] ne ""} {
    set target [expr {max($latest, [clock_target $clock])}]
  }
  puts [format "clock %s: taps %.3f to %.3f ns, target %.3f ns" $clock [tcl::mathfunc::min {*}$means] $latest $target]
  if {[dict exists $shared_delay_roots $clock]} {
    set root [$block findNet [dict get $shared_delay_roots $clock]]
    set added 0
    while {$target - $latest > $cts_tap_tolerance + $cts_shared_delay_step} {
      set root [delay_net $root ${clock}_shared_delay[incr added]]
      set means [lmap net $nets { mean_tap_arrival [$block findNet $net] $capture_flops }]
      set latest [tcl::mathfunc::max {*}$means]
    }
    puts [format "clock %s: shared delay buffers %d, taps up to %.3f ns" $clock $added $latest]
  }
  foreach net $nets mean $means {
    set root [$block findNet $net]
    set added 0
    while {$added < $cts_tap_delay_limit && $target - [mean_tap_arrival $root $capture_flops] > $cts_tap_tolerance} {
      set root [delay_net $root ${net}_delay[incr added]]
    }
    puts [format "tap %s: mean %.3f ns, delay buffers %d, now %.3f ns" $net $mean $added [mean_tap_arrival $root $capture_flops]]
  }
}
set_dont_touch [lmap inst $trunk_buffers { $inst getName }]

# spare flops
# The tree is built, so the spare flops can now be held from repair like the rest of their groups.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# constraints behind the tree
# Port delays count from the mean clock arrival that the constraints find, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

estimate_parasitics -placement

# registers behind long input paths
# Requests from the spine cross the whole stripe to the bank, and the balanced tree gives them no time that
# the stock tree's westward lag used to. Each register whose worst setup path starts at an input and misses
# is clocked later by a short chain of buffers before its clock pin, where its own paths onward keep input_skew_room
# of slack beyond it. Registers of one leaf share the chain.
if {[info exists input_skew_cells]} {
  set late {}
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max 0.0 \
    -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set cell [[get_property $path endpoint] instance]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock_pin eq "" || [get_full_name $cell] in $capture_flops || [get_property $cell ref_name] in $clock_gate_cells} continue
    set onward [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    if {[llength $onward] && [get_property [lindex $onward 0] slack] < $input_skew_room} continue
    dict set late [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
  }
  set delayed 0
  dict for {net pins} $late {
    foreach cell $input_skew_cells {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [dict keys $pins]] -buffer_name input_skew
    }
    incr delayed [dict size $pins]
  }
  puts "registers behind late inputs clocked later: $delayed on [dict size $late] leaves"
  estimate_parasitics -placement
}
repair_timing -setup -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/cts_timing.rpt
write_stage_report cts
write_clock_report $build/cts_clock.rpt $capture_flops

write_db $build/5_cts.odb
write_verilog $build/cts.v
