# The block's views for the top, one corner a session. The constraints leave out the drivers, so that the
# top's own cells drive the pins.
set corner $::env(CORNER)
set corners [list $corner]
set timing_views 1
set ::clock_tree_built 1
set stage_input final.odb

# Every view, the build's and the hand-off's, extracts its corner with the level's factor on the kit's
# capacitance, as sign-off extracts, so that the top's flow and sign-off read the block's delays at each
# corner as the block's own sign-off gives them. Port drivers are dropped from any SDC, since a driver on
# the clock port would count into every arc of the model.
# Where HANDOFF_DIR is given, the views go there, with the corner's SPEF.
set handoff [info exists ::env(HANDOFF_DIR)]
proc set_driving_cell {args} {}

source flow/load.tcl

if {![info exists capacitance_scale]} {
  error "views: $level sets no capacitance_scale, so its views' parasitics would be nominal"
}
if {$handoff} {
  set views $::env(HANDOFF_DIR)
  file mkdir $views
} else {
  set views $build
}

# A net named like an instance, as the clock trunk's nets are, takes a suffix, because a SPEF reader takes
# NAME:INDEX for a pin of that instance and drops the net's node with its coupling.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix _net
  while {[$block findNet $name$suffix] ne "NULL"} {
    append suffix _net
  }
  $net rename $name$suffix
  incr renamed
}
puts "views: $renamed nets named like instances renamed"
if {$handoff && $corner eq "slow"} {
  write_verilog -remove_cells $fill_cells $views/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${level}_power.v
}

# The corner's parasitics go through a SPEF, which timing then reads, as sign-off reads them.
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The abstract's supply pin layer holds only the supply straps, which are its pins, so its blanket
# obstruction on that layer is taken out and the level above routes across the block between the straps.
# The hand-off abstract of a level without its own setting closes every signal layer inside the same edge
# band as the slice, so the chip finds the top's signal layers blocked but at the pins.
if {$handoff && ![info exists abstract_edge_detail]} {
  set abstract_edge_detail 3.0
}
if {$corner eq "slow"} {
  if {[info exists abstract_edge_detail]} {
    write_abstract_lef -bloat_factor 0 $views/$level.lef
  } else {
    write_abstract_lef $views/$level.lef
  }
  set file [open $views/$level.lef]
  set abstract [read $file]
  close $file
  # The router sees the block's own wires at its pins as obstructions, and a top wire that lands on a pin
  # then touches them. Where the level sets abstract_edge_detail, the abstract is written with exact shapes,
  # and every shape near the edge that overlaps or abuts a pin's metal on its layer is that pin's net, so it
  # is moved into the pin. Shapes farther inside are closed into one obstruction a layer, but for TopMetal1.
  if {[info exists abstract_edge_detail]} {
    regexp {SIZE (\S+) BY (\S+) ;} $abstract -> width height
    set inner_west $abstract_edge_detail
    set inner_south $abstract_edge_detail
    set inner_east [expr {$width - $abstract_edge_detail}]
    set inner_north [expr {$height - $abstract_edge_detail}]
    set obs_start [string first "\n  OBS\n" $abstract]
    set obs_end [string first "\n  END\n" $abstract $obs_start]
    set head [split [string range $abstract 0 [expr {$obs_start - 1}]] \n]
    set tail [string range $abstract $obs_end end]

    # pin shapes
    set pin_shapes {}
    set port_ends {}
    set index 0
    foreach line $head {
      if {[regexp {^  PIN (\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      } elseif {[scan $line " RECT %f %f %f %f" x1 y1 x2 y2] == 4} {
        dict lappend pin_shapes $layer [list $pin $x1 $y1 $x2 $y2]
      } elseif {[regexp {^    END\s*$} $line]} {
        dict set port_ends $index $pin
      }
      incr index
    }

    # obstructions near the edge, the rest closed
    set layers {}
    set closed {}
    set near {}
    foreach line [split [string range $abstract [expr {$obs_start + 7}] [expr {$obs_end - 1}]] \n] {
      if {[scan $line " RECT %f %f %f %f" x1 y1 x2 y2] == 4} {
        if {$x1 >= $inner_west && $y1 >= $inner_south && $x2 <= $inner_east && $y2 <= $inner_north} {
          dict set closed $layer 1
        } else {
          lappend near [list $layer $x1 $y1 $x2 $y2]
        }
      } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
      }
    }

    # shapes joined to a pin, until none is left
    set added {}
    set moved 0
    set found 1
    while {$found} {
      set found 0
      set left {}
      foreach shape $near {
        lassign $shape layer x1 y1 x2 y2
        set owners {}
        if {[dict exists $pin_shapes $layer]} {
          foreach pin_shape [dict get $pin_shapes $layer] {
            lassign $pin_shape pin px1 py1 px2 py2
            set overlap_x [expr {min($x2, $px2) - max($x1, $px1)}]
            set overlap_y [expr {min($y2, $py2) - max($y1, $py1)}]
            if {$overlap_x >= 0 && $overlap_y >= 0 && $overlap_x + $overlap_y > 0 && $pin ni $owners} {
              lappend owners $pin
            }
          }
        }
        if {[llength $owners] == 1} {
          set pin [lindex $owners 0]
          dict lappend pin_shapes $layer [list $pin $x1 $y1 $x2 $y2]
          dict lappend added $pin "      LAYER $layer ;" "        RECT  $x1 $y1 $x2 $y2 ;"
          incr moved
          set found 1
        } else {
          lappend left $shape
        }
      }
      set near $left
    }

    set result {}
    set index 0
    foreach line $head {
      if {[dict exists $port_ends $index] && [dict exists $added [dict get $port_ends $index]]} {
        lappend result {*}[dict get $added [dict get $port_ends $index]]
      }
      lappend result $line
      incr index
    }
    lappend result "  OBS"
    foreach layer $layers {
      if {$layer eq $grid_pin_layers} continue
      set rects {}
      if {[dict exists $closed $layer]} {
        lappend rects "     RECT  $inner_west $inner_south $inner_east $inner_north ;"
      }
      foreach shape $near {
        if {[lindex $shape 0] eq $layer} {
          lappend rects "     RECT  [lrange $shape 1 end] ;"
        }
      }
      if {[llength $rects] > 0} {
        lappend result "    LAYER $layer ;" {*}$rects
      }
    }
    set abstract "[join $result \n]$tail"
    puts "views: $moved shapes at the pins moved into [dict size $added] pins"
  } else {
    set count [regsub "(\\n\\s*OBS\\s*\\n(?:(?!\\n\\s*END\\s*\\n).)*?)\\n\\s*LAYER $grid_pin_layers ;\\s*\\n(\\s*RECT \[^;\]*;\\s*\\n)+" $abstract "\\1\n" abstract]
    if {$count != 1} {
      error "views: no $grid_pin_layers obstruction found in the abstract"
    }
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file $abstract
  close $file
}
