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
