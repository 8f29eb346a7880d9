# The revision field's tie pairs are kept from repair from the floorplan on, or repair would merge them with
# other ties. On the placement each pair stands beside the read multiplexer's gate that its bit drives, so
# that a new value is a short strap on the lower metals.
set block [ord::get_db_block]
array unset revision_pairs
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_revision\.g_bit\[\d+\]\.u_(high|low)$} $name]} {
    lappend revision_pairs([regsub {\.u_(high|low)$} $name {}]) $inst
  }
}

proc revision_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set revision_cells 0
set revision_placed 0
foreach bit [lsort [array names revision_pairs]] {
  if {[llength $revision_pairs($bit)] != 2} {
    error "revision: $bit has [llength $revision_pairs($bit)] tie cells, not two"
  }
  set load NULL
  foreach inst $revision_pairs($bit) {
    $inst setDoNotTouch 0
    set net [revision_net $inst]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
  }
  if {$load eq "NULL"} {
    error "revision: $bit drives nothing"
  }
  if {[[$load getInst] getPlacementStatus] ne "NONE"} {
    set box [[$load getInst] getBBox]
    set x [$box xMin]
    foreach inst $revision_pairs($bit) {
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    set revision_placed 1
  }
  incr revision_cells 2
}
if {$revision_placed} {
  global_connect
}
foreach bit [array names revision_pairs] {
  foreach inst $revision_pairs($bit) {
    $inst setDoNotTouch 1
  }
}
puts "revision tie cells: $revision_cells"

# After legalization and improvement each tie pair is put beside the gate that its bit drives, at the nearest
# place in the rows within three rows and 10 um of the gate where it covers no fixed or spare cell, and the pair
# and its gate are fixed there. The legalizer then moves the movable cells that the pair covers, and the later
# stages keep both. A tie whose output is open has no net to hold it, and the legalizer alone left such ties up
# to 50 um from their gate.
proc revision_settle {} {
  set block [ord::get_db_block]
  set pairs {}
  set ties {}
  foreach bit [lsort [array names ::revision_pairs]] {
    set load NULL
    foreach inst $::revision_pairs($bit) {
      lappend ties $inst
      set net [revision_net $inst]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
    }
    if {$load eq "NULL"} {
      error "revision: $bit drives nothing"
    }
    lappend pairs $bit $load
  }
  if {[llength $pairs] == 0} {
    return 0
  }

  # what the pair may not cover: cells that the legalizer does not move, and each bit's gate
  set fixed {}
  foreach inst [$block getInsts] {
    if {$inst in $ties} continue
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      lappend fixed [$inst getBBox]
    }
  }
  foreach {bit load} $pairs {
    lappend fixed [$load getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend fixed [$blockage getBBox]
  }
  if {[info exists ::spare_insts]} {
    foreach inst $::spare_insts {
      lappend fixed [$inst getBBox]
    }
  }
  proc covers {boxes x0 y0 x1 y1} {
    foreach box $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 1
      }
    }
    return 0
  }

  set reach [ord::microns_to_dbu 10.0]
  set rows [$block getRows]
  foreach {bit load} $pairs {
    set load_box [$load getBBox]
    set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    set need 0
    foreach inst $::revision_pairs($bit) {
      incr need [[$inst getMaster] getWidth]
    }
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set height [$row_box dy]
      set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
      if {abs($row_y - $load_y) > 3 * $height + $height / 2} continue
      if {[$row_box xMax] < $load_x - $reach || [$row_box xMin] > $load_x + $reach} continue
      set site [[$row getSite] getWidth]
      set first [expr {[$row_box xMin] + max(0, ($load_x - $reach - [$row_box xMin]) / $site) * $site}]
      for {set x $first} {$x + $need <= [$row_box xMax] && $x <= $load_x + $reach} {incr x $site} {
        set cost [expr {hypot($x + $need / 2.0 - $load_x, $row_y - $load_y)}]
        if {[llength $best] && $cost >= [lindex $best 0]} continue
        if {[covers $fixed $x [$row_box yMin] [expr {$x + $need}] [$row_box yMax]]} continue
        set best [list $cost $row $x]
      }
    }
    if {[llength $best] == 0} {
      error "revision: no place for $bit within three rows and 10 um of its gate"
    }
    lassign $best cost row x
    set y [[$row getBBox] yMin]
    foreach inst $::revision_pairs($bit) {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend fixed [$inst getBBox]
      incr x [[$inst getMaster] getWidth]
    }

    # the gate stays beside its pair, since repair would otherwise resize or move it later
    $load setPlacementStatus FIRM
    $load setDoNotTouch 1
    puts [format "revision: %s beside %s, %.1f um from its centre" $bit [$load getName] [ord::dbu_to_microns [expr {round($cost)}]]]
  }
  return [expr {[llength $pairs] / 2}]
}
