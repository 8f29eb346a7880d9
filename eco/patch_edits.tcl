# The edits of a metal-only change on a block, without routing: each spare cell's pins go to their new nets,
# each moved load to its new net, and every net that gains or loses a pin is checked for one driver. The
# stage (eco/patch.tcl) and the bad case of make check-cases both use it. patch_apply returns the touched
# nets as a dict of name and net.

proc patch_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "patch: new net $name"
  }
  return $net
}

# Tie nets and the revision field's nets are dont_touch, which odb also holds against a change of pins, so
# the mark is lifted for the change and put back.
proc patch_rewire {iterm net} {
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

proc patch_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc patch_apply {block patch_cells patch_moves patch_move_from} {
  set touched {}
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
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
      }
      set net [patch_net $block $net_name]
      patch_rewire $iterm $net
      dict set touched $net_name $net
      puts "patch: $cell/$pin -> $net_name"
    }
    $inst setDoNotTouch 1
  }

  foreach {load net_name} $patch_moves {
    if {![regexp {^(.*)/([^/]+)$} $load -> cell pin]} {
      error "patch: $load names no pin"
    }
    set inst [patch_find_inst $block $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "patch: no pin $load in the base"
    }
    if {![dict exists $patch_move_from $load]} {
      error "patch: $load has no net of the base in patch_move_from"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [dict get $patch_move_from $load]} {
      error "patch: $load is not on [dict get $patch_move_from $load] in the base"
    }
    dict set touched [$old getName] $old
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "patch: net $net_name is neither in the base nor made by the patch"
    }
    patch_rewire $iterm $net
    dict set touched $net_name $net
    puts "patch: $load from [$old getName] to $net_name"
  }

  # a touched net must have exactly one driver, a cell's output or a port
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
  }
  return $touched
}
