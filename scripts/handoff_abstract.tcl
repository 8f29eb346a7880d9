set failures 0

proc fail {message} {
  incr ::failures
  if {$::failures <= 40} {
    puts "FAIL $message"
  }
}

proc pass {message} {
  puts "ok   $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set level [setting LEVEL]
set handoff [setting HANDOFF_DIR]
set abstract [readable [setting ABSTRACT]]
set pin_layers [setting PIN_LAYERS]
set signal_top_layer [setting SIGNAL_TOP_LAYER]
set supply_layer [setting SUPPLY_TOP_LAYER]
set margin_um [setting MARGIN_UM]

foreach lef [setting LEFS] {
  read_lef [readable $lef]
}
read_lef $abstract
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# routing layers up to the level's top signal layer
set obstructed_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend obstructed_layers [$layer getName]
  if {[$layer getName] eq $signal_top_layer} break
}
if {[lindex $obstructed_layers end] ne $signal_top_layer} {
  puts "FAIL no routing layer $signal_top_layer"
  exit 1
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL $abstract has no macro $level"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# outline against the final layout
set def [open [readable [setting DEF]]]
set def_dbu 0
set die {}
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  }
  if {[string match "PINS *" $line]} break
}
if {$def_dbu == 0 || [llength $die] != 4} {
  puts "FAIL no units or die area in the final DEF"
  exit 1
}
set scale [expr {double($dbu) / $def_dbu}]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {round(($die_x2 - $die_x1) * $scale)}]
set die_height [expr {round(($die_y2 - $die_y1) * $scale)}]
if {[$master getType] ne "BLOCK"} {
  fail "outline: $level is of class [$master getType], not BLOCK"
}
if {$width != $die_width || $height != $die_height} {
  fail "outline: the abstract is [microns $width] x [microns $height] um, the final layout [microns $die_width] x [microns $die_height] um"
} else {
  pass "outline: [microns $width] x [microns $height] um, as the final layout"
}

# pin shapes of the final layout, placed
set def_pins {}
set name ""
set shapes {}
proc place_shapes {} {
  upvar #0 name name shapes shapes location location orient orient def_pins def_pins scale scale
  lassign $location x y
  foreach shape $shapes {
    lassign $shape layer a b c d
    switch $orient {
      N {set box [list $a $b $c $d]}
      S {set box [list [expr {-$c}] [expr {-$d}] [expr {-$a}] [expr {-$b}]]}
      E {set box [list [expr {-$d}] $a [expr {-$b}] $c]}
      W {set box [list $b [expr {-$c}] $d [expr {-$a}]]}
      FN {set box [list [expr {-$c}] $b [expr {-$a}] $d]}
      FS {set box [list $a [expr {-$d}] $c [expr {-$b}]]}
      default {
        fail "pins: $name has orientation $orient"
        return
      }
    }
    lassign $box x1 y1 x2 y2
    dict lappend def_pins $name [list $layer \
      [expr {round(($x + min($x1, $x2)) * $scale)}] [expr {round(($y + min($y1, $y2)) * $scale)}] \
      [expr {round(($x + max($x1, $x2)) * $scale)}] [expr {round(($y + max($y1, $y2)) * $scale)}]]
  }
  set shapes {}
}
while {[gets $def line] >= 0} {
  set line [string trim $line]
  if {[string match "END PINS*" $line]} break
  if {[regexp {^- (\S+) } $line -> next]} {
    set name [string map {\\ {}} $next]
    set shapes {}
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    lappend shapes [list $layer $a $b $c $d]
  }
  if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    set location [list [expr {$x - $die_x1}] [expr {$y - $die_y1}]]
    place_shapes
  }
}
close $def

# signal pins against the netlist's ports
set netlist [open [readable $handoff/$level.v]]
set text [read $netlist]
close $netlist
set port_bits {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  if {$msb eq ""} {
    dict set port_bits $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set port_bits "$name\[$bit\]" $direction
    }
  }
}
if {[dict size $port_bits] == 0} {
  puts "FAIL no ports in $handoff/$level.v"
  exit 1
}

set sides [setting PIN_SIDES]
set signal_pins 0
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supply $name [list $type $boxes]
    continue
  }
  incr signal_pins
  if {![dict exists $port_bits $name]} {
    fail "pins: $name is in the abstract and not in the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $port_bits $name]} {
    fail "pins: $name is $direction in the abstract and [dict get $port_bits $name] in the netlist"
  }
  dict unset port_bits $name
  if {[llength $boxes] == 0} {
    fail "pins: $name has no shape"
    continue
  }

  # edge and layer
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set edges {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$layer ni $pin_layers} {
      fail "pins: $name has a shape on $layer"
    }
    if {$x1 <= 0} {lappend edges west}
    if {$x2 >= $width} {lappend edges east}
    if {$y1 <= 0} {lappend edges south}
    if {$y2 >= $height} {lappend edges north}
  }
  if {$expected eq ""} {
    fail "pins: $name has no edge in the floorplan"
  } elseif {$expected ni $edges} {
    fail "pins: $name reaches [expr {[llength $edges] ? [join [lsort -unique $edges] /] : {no edge}}], not $expected"
  }

  # every shape of the final layout's pin lies in a shape of the abstract's pin on its layer
  if {![dict exists $def_pins $name]} {
    fail "pins: $name is not a pin of the final layout"
    continue
  }
  foreach placed [dict get $def_pins $name] {
    lassign $placed layer px1 py1 px2 py2
    set covered 0
    foreach box $boxes {
      lassign $box box_layer x1 y1 x2 y2
      if {$box_layer eq $layer && $x1 <= $px1 && $y1 <= $py1 && $x2 >= $px2 && $y2 >= $py2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      fail "pins: $name at ([microns $px1], [microns $py1]) on $layer in the final layout is not covered by the abstract"
    }
  }
}
foreach name [dict keys $port_bits] {
  fail "pins: port $name of the netlist has no pin in the abstract"
}
pass "pins: $signal_pins signal pins checked against [dict size $def_pins] pins of the final layout"

# supply pins, and the edges their straps must reach, where the level is fed at them
set strap_edges {}
if {[info exists ::env(STRAP_EDGES)]} {
  set strap_edges $::env(STRAP_EDGES)
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    fail "supply: no pin $name"
    continue
  }
  lassign [dict get $supply $name] found boxes
  if {$found ne $type} {
    fail "supply: $name is used as $found, not $type"
  }
  set straps 0
  foreach box [lsort -unique $boxes] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne $supply_layer} {
      fail "supply: $name has a shape on $layer, not $supply_layer"
      continue
    }
    set reach {}
    if {$x1 <= 0} {lappend reach west}
    if {$x2 >= $width} {lappend reach east}
    if {$y1 <= 0} {lappend reach south}
    if {$y2 >= $height} {lappend reach north}
    if {[llength $strap_edges] == 0 || [llength $reach] > 1} {
      incr straps
    }
    if {[llength $strap_edges] > 0 && [llength $reach] != 1} {
      foreach edge $strap_edges {
        if {$edge ni $reach} {
          fail "supply: a $name strap at ([microns $x1], [microns $y1]) does not reach the $edge edge"
        }
      }
    }
  }
  if {$straps == 0} {
    fail "supply: $name has no strap on $supply_layer"
  } else {
    pass "supply: $name has $straps straps on $supply_layer[expr {[llength $strap_edges] ? ", each from the [join $strap_edges { to the }] edge" : ""}]"
  }
}

# obstructions, each layer closed by one rectangle over the inside of the block
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {![dict exists $obstructions $layer] || $area > [dict get $obstructions $layer]} {
    dict set obstructions $layer $area
  }
}
foreach layer $obstructed_layers {
  if {![dict exists $obstructions $layer]} {
    fail "obstructions: none on $layer"
    continue
  }
  set share [expr {100.0 * [dict get $obstructions $layer] / (double($width) * $height)}]
  if {$share < 95.0} {
    fail "obstructions: the largest rectangle on $layer closes [format %.1f $share] % of the block"
  } else {
    pass "obstructions: $layer closed over [format %.1f $share] % of the block"
  }
}
if {[dict exists $obstructions $supply_layer]} {
  fail "obstructions: $supply_layer, which holds the supply straps, is obstructed"
}

# the block placed in a die of its own, every pin wired to a port there
set wrapper_path [setting OUT_DIR]/${level}_placed.v
set wrapper [open $wrapper_path w]
set ports [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $text]
set names [lmap port $ports {lindex [regexp -inline {(\w+)\s*;} $port] 1}]
puts $wrapper "module ${level}_placed ([join $names {, }]);"
foreach port $ports {
  puts $wrapper "  [string trim $port]"
}
puts $wrapper "  $level u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
link_design ${level}_placed

set margin [expr {round($margin_um * $dbu)}]
set die_um [list 0 0 [microns [expr {$width + 2 * $margin}]] [microns [expr {$height + 2 * $margin}]]]
initialize_floorplan -die_area $die_um -core_area $die_um -site CoreSite
make_tracks
place_macro -macro_name u_block -location [list $margin_um $margin_um] -orientation R0
place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0]
set block [ord::get_db_block]
set inst [$block findInst u_block]
set box [$inst getBBox]
# the placer snaps the block to the rows
if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width + 2 * $margin || [$box yMax] > $height + 2 * $margin
    || [$box dx] != $width || [$box dy] != $height} {
  fail "placement: u_block lies at ([microns [$box xMin]], [microns [$box yMin]]) with [microns [$box dx]] x [microns [$box dy]] um"
}
if {[catch {global_route} message]} {
  fail "placement: global routing from the block's pins to the die's ports stopped: $message"
} else {
  pass "placement: $level placed at ([microns [$box xMin]], [microns [$box yMin]]) um in a die of [lindex $die_um 2] x [lindex $die_um 3] um, every pin routed to its port"
}

if {$failures > 0} {
  puts "HANDOFF ABSTRACT FAIL ($failures faults)"
  exit 1
}
puts "HANDOFF ABSTRACT PASS"
