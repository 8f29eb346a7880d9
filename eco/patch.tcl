# A metal-only change of the base's final database. The level's patch file names the spare cells that it takes,
# each input's new net and each output's new net, and the loads that move to another net. Cells, fill and
# placement stay as they are, so only the changed nets are routed again.
set ::clock_tree_built 1
set stage_input base.odb
source flow/load.tcl
source eco/$level.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "patch: new net $name"
  }
  return $net
}

# Tie nets and the revision field's nets are dont_touch, which odb also holds against a change of pins, so
# the mark is lifted for the change and put back.
proc rewire {iterm net} {
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      set held([$changed getName]) [$changed isDoNotTouch]
      $changed setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch $held([$changed getName])
    }
  }
}

# every net that gains or loses a pin is routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

foreach {cell pins} $patch_cells {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![string match spare_* $cell]} {
    error "patch: $cell is not a spare cell of the base"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $cell has no pin $pin"
    }
    touch [$iterm getNet]
    set net [patch_net $net_name]
    rewire $iterm $net
    touch $net
    puts "patch: $cell/$pin -> $net_name"
  }
  $inst setDoNotTouch 1
}

foreach {load net_name} $patch_moves {
  regexp {^(.*)/([^/]+)$} $load -> cell pin
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "patch: no pin $load in the base"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $patch_move_from $load]} {
    error "patch: $load is not on [dict get $patch_move_from $load] in the base"
  }
  touch $old
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "patch: net $net_name is neither in the base nor made by the patch"
  }
  rewire $iterm $net
  touch $net
  puts "patch: $load from [$old getName] to $net_name"
}

# a new net must have its driver and a load
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers + [llength [$net getBTerms]] == 0 || $drivers > 1} {
    error "patch: net $name has $drivers drivers"
  }
  if {$loads == 0 && $drivers > 0} {
    puts "patch: net $name is left without a load"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: nets routed again: [join [lsort [dict keys $touched]] { }]"

global_route -end_incremental
detailed_route -output_drc $build/patch_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end]
check_antennas

estimate_parasitics -global_routing
write_stage_report patch
write_db $build/7_patch.odb
