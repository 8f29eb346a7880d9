# The repeaters that repair put on constant nets are taken out, and every constant load gets a tie cell of its
# own beside it. The new nets are kept from later repair.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
set tie_outputs [dict create 1 L_HI 0 L_LO]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads of a constant net, through buffers and inverters
# Port buffers stay, as the ports' own drivers.
proc constant_loads {net value} {
  set loads {}
  lappend ::constant_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverting [string match sg13g2_inv_* $master]
    set output [output_of $inst]
    if {($inverting || [string match sg13g2_buf_* $master]) && ![string match port_buffer_* [$inst getName]]
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend ::constant_repeaters $inst
      lappend loads {*}[constant_loads [$output getNet] [expr {$inverting ? 1 - $value : $value}]]
    } else {
      lappend loads [list $iterm $value]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $value]
  }
  return $loads
}

set constant_nets {}
set constant_repeaters {}
set ties {}
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match *u_revision.* [$inst getName]]} continue
  set output [output_of $inst]
  lappend ties $inst
  if {[$output getNet] eq "NULL"} continue
  lappend loads {*}[constant_loads [$output getNet] [expr {$master eq "sg13g2_tiehi"}]]
}

foreach load $loads {
  [lindex $load 0] disconnect
}
foreach inst [concat $constant_repeaters $ties] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $constant_nets] {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

# a tie beside each load
set core [$block getCoreArea]
set index 0
set new_ties {}
foreach load $loads {
  lassign $load term value
  set master [dict get $tie_masters $value]
  set tie [odb::dbInst_create $block $master tie_cell_$index]
  set net [odb::dbNet_create $block tie_net_$index]
  [$tie findITerm [dict get $tie_outputs $value]] connect $net
  $term connect $net
  set box [$term getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend new_ties $tie $net
  incr index
}

# supplies first, since global connection skips cells under dont_touch
global_connect
foreach {tie net} $new_ties {
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "tie cells: $index loads, [llength $constant_repeaters] repeaters and [llength $ties] ties taken out"
