set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer_master]
set buffer_width [$buffer_master getWidth]
set die [$block getDieArea]
set core [$block getCoreArea]

# ports to buffer
# Every signal port but the clocks gets a buffer of its own, since the buffers that timing-driven placement
# puts on port nets are moved and removed by later repair.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports_to_buffer {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  if {[llength [$net getITerms]] > 0} {
    lappend ports_to_buffer $port
  }
}

# slice beside a port
# A descriptor port's net runs straight to a pin on the west edge of a slice.
proc slice_of {port} {
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$iterm getBBox] xMin] - [[$inst getBBox] xMin] < [ord::microns_to_dbu 1.0]} {
      return $inst
    }
  }
  return ""
}

# buffer of one port
# An input's buffer takes over the port's loads. An output's buffer drives the port alone, so that any cell
# inside that shares the driver stays behind it.
proc insert_port_buffer {port location} {
  set net [$port getNet]
  set name [$port getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  if {[$port getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $::port_buffer_master -net [get_nets [$net getName]] \
      -location $location -buffer_name port_buffer_$base -net_name port_net_$base]
  } else {
    set buffer [insert_buffer -buffer_cell $::port_buffer_master -load_pins [get_ports $name] \
      -location $location -buffer_name port_buffer_$base -net_name port_net_$base]
  }
  return [sta::sta_to_db_inst $buffer]
}

proc port_center {port} {
  set box [$port getBBox]
  list [$box xCenter] [$box yCenter]
}

# descriptor column
# Each slice's descriptor buffers fill the rows between the west edge and the slice, port_buffers_per_row to a
# row from the west. Ports and slots are matched in their order along the edge, with the least total distance
# between each port and its row, so that the nets run straight across the column and only the densest pin
# groups turn into the neighbouring rows.
set column_ports [dict create]
set other_ports {}
foreach port $ports_to_buffer {
  set slice [slice_of $port]
  if {$slice ne "" && [lindex [port_center $port] 0] == [$die xMin]} {
    dict lappend column_ports [$slice getName] $port
  } else {
    lappend other_ports $port
  }
}

proc match_in_order {positions slots} {
  set count [llength $positions]
  set slot_count [llength $slots]
  if {$slot_count < $count} {
    return {}
  }
  set previous [lrepeat [expr {$slot_count + 1}] 0]
  set taken {}
  for {set i 1} {$i <= $count} {incr i} {
    set position [lindex $positions [expr {$i - 1}]]
    set current [lrepeat [expr {$slot_count + 1}] Inf]
    set choice [lrepeat [expr {$slot_count + 1}] 0]
    for {set j $i} {$j <= $slot_count} {incr j} {
      set skip [lindex $current [expr {$j - 1}]]
      set use [expr {[lindex $previous [expr {$j - 1}]] + abs([lindex $slots [expr {$j - 1}]] - $position)}]
      if {$use <= $skip} {
        lset current $j $use
        lset choice $j 1
      } else {
        lset current $j $skip
      }
    }
    lappend taken $choice
    set previous $current
  }
  set matched [lrepeat $count 0]
  set j $slot_count
  for {set i $count} {$i > 0} {incr i -1} {
    while {![lindex $taken [expr {$i - 1}] $j]} {
      incr j -1
    }
    lset matched [expr {$i - 1}] [expr {$j - 1}]
    incr j -1
  }
  return $matched
}

set column_buffers 0
dict for {slice_name ports} $column_ports {
  set slice_box [[$block findInst $slice_name] getBBox]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [$slice_box xMin] || [$box yMin] < [$slice_box yMin] || [$box yMax] > [$slice_box yMax]} continue
    if {[$box dx] < $port_buffers_per_row * $buffer_width} {
      error "port buffers: the row at [ord::dbu_to_microns [$box yMin]] um beside $slice_name is too short for $port_buffers_per_row buffers"
    }
    lappend rows [list [$box yCenter] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set slots {}
  set slot_rows {}
  foreach entry $rows {
    for {set slot 0} {$slot < $port_buffers_per_row} {incr slot} {
      lappend slots [lindex $entry 0]
      lappend slot_rows [list [lindex $entry 1] $slot]
    }
  }

  set ordered [lsort -integer -index 1 [lmap port $ports { list $port [lindex [port_center $port] 1] }]]
  set matched [match_in_order [lmap entry $ordered { lindex $entry 1 }] $slots]
  if {[llength $matched] != [llength $ordered]} {
    error "port buffers: [llength $ordered] ports beside $slice_name, but its column holds [llength $slots] buffers"
  }
  foreach entry $ordered index $matched {
    lassign [lindex $slot_rows $index] row slot
    set x [expr {[[$row getBBox] xMin] + $slot * $buffer_width}]
    set y [[$row getBBox] yMin]
    set buffer [insert_port_buffer [lindex $entry 0] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr column_buffers
  }
}

# other ports
# Their buffers stand inside the core, level with the port, and are legalized into the nearest free sites.
foreach port $other_ports {
  lassign [port_center $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $buffer_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [insert_port_buffer $port [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  $buffer setPlacementStatus PLACED
}

# slice inputs shared by several slices
# An answer that all four slices take runs the height of the die, and the wire that reaches one slice's pin
# gathered more charge than that pin's gates allow (antenna ratios up to 426 on Metal5 at the VLAN answer
# pins, run r18). Each such pin gets a buffer of its own beside it, so its wire is only the last few microns.
set shared_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set block_pins {}
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $block_masters
        && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend block_pins $iterm
    }
  }
  set clocked [llength [lmap port [$net getBTerms] { if {[$port getName] in $clock_ports} { set port } else continue }]]
  if {!$tied && !$clocked && [llength $block_pins] > 1} {
    lappend shared_pins {*}$block_pins
  }
}
foreach iterm $shared_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $pin_name _ base
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $port_buffer_master -load_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name slice_input_$base -net_name slice_input_net_$base
}

# The buffers stay as placed, and repair neither resizes them nor puts other cells on the port nets.
detailed_placement
set port_buffers {}
set port_nets {}
foreach port $ports_to_buffer {
  lappend port_nets [[$port getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]] || [string match slice_input_* [$inst getName]]} {
    lappend port_buffers [$inst getName]
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]

# nets held by case analysis
# Repair leaves the net of a port under case analysis as it is, however far it runs (the test mode reaches
# reset multiplexers across the die). The nets behind these ports' buffers get their repeaters here, with
# the case analysis lifted for this one repair and read again after it.
set held_ports {}
foreach port $ports_to_buffer {
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports [$port getName]]]] ne "X"} {
    lappend held_ports [$port getName]
  }
}
if {[llength $held_ports] > 0} {
  unset_case_analysis [get_ports $held_ports]
  estimate_parasitics -placement
  repair_design
  read_constraints
}
puts "port buffers: [llength $port_buffers], $column_buffers of them in the descriptor column, [llength $other_ports] beside other ports, [llength $shared_pins] beside slice inputs that several slices share, [llength $held_ports] on ports under case analysis"
