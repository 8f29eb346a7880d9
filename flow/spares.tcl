# Spare groups for metal-only changes, inserted on the global placement after repair and the scan chains,
# so that they take no part in either. Each group stands at a point of a rectangular lattice laid over each
# free region of the core, with a pitch that leaves no point of the region farther than spare_reach from a
# group. Points with no logic cell within spare_need are left out.
set spare_cells {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_reach 145.0
set spare_need 150.0
set spare_min_region 15.0
set spare_row_width 40.0
set spare_tie_fanout 8
# gate inputs that the tie-low cells take besides the flops' eight
set spare_low_inputs 16

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# free regions: the core less the macros and blocks with their halos
set halo [ord::microns_to_dbu $macro_halo]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_intervals {low high blocked from to} {
  set cuts {}
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $low || $by0 >= $high} continue
    lappend cuts [list [expr {max($bx0, $from)}] [expr {min($bx1, $to)}]]
  }
  set free {}
  set x $from
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $x} {
      lappend free [list $x $cx0]
    }
    set x [expr {max($x, $cx1)}]
  }
  if {$x < $to} {
    lappend free [list $x $to]
  }
  return $free
}

# Slabs between the blocked edges, joined while their free intervals agree, across y (flip 0) or across x
# (flip 1, with x and y swapped throughout).
proc free_regions {core blocked flip} {
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
  if {$flip} {
    lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
    set blocked [lmap box $blocked { lassign $box a b c d; list $b $a $d $c }]
  }
  set edges [list $y0 $y1]
  foreach box $blocked {
    foreach y [list [lindex $box 1] [lindex $box 3]] {
      if {$y > $y0 && $y < $y1} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set regions {}
  set open {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set still_open {}
    foreach interval [free_intervals $low $high $blocked $x0 $x1] {
      dict set still_open $interval [expr {[dict exists $open $interval] ? [dict get $open $interval] : $low}]
    }
    dict for {interval bottom} $open {
      if {![dict exists $still_open $interval]} {
        lappend regions [list [lindex $interval 0] $bottom [lindex $interval 1] $low]
      }
    }
    set open $still_open
  }
  dict for {interval bottom} $open {
    lappend regions [list [lindex $interval 0] $bottom [lindex $interval 1] $y1]
  }
  if {$flip} {
    set regions [lmap box $regions { lassign $box a b c d; list $b $a $d $c }]
  }
  set minimum [ord::microns_to_dbu $::spare_min_region]
  return [lmap box $regions {
    lassign $box a b c d
    if {$c - $a < $minimum || $d - $b < $minimum} continue
    set box
  }]
}

# logic cells on the global placement
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend logic [list [$box xCenter] [$box yCenter]]
}

# lattice points of each region
# Both ways of cutting the free area into rectangles are tried, and the one that needs fewer groups is kept.
proc lattice_points {regions logic} {
  set reach [ord::microns_to_dbu $::spare_reach]
  set need [expr {double([ord::microns_to_dbu $::spare_need])}]
  set points {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set best {}
    for {set rows 1} {$rows <= int(ceil($height / $reach)) + 1} {incr rows} {
      set half_pitch [expr {$height / $rows / 2.0}]
      if {$half_pitch >= $reach} continue
      set columns [expr {int(ceil($width / (2.0 * sqrt($reach * $reach - $half_pitch * $half_pitch))))}]
      if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $rows]
      }
    }
    lassign $best columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
        set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
        foreach cell $logic {
          if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $need} {
            lappend points [list [expr {int($x)}] [expr {int($y)}]]
            break
          }
        }
      }
    }
  }
  return $points
}

set regions [free_regions $core $blocked 0]
set points [lattice_points $regions $logic]
set across_x [free_regions $core $blocked 1]
set points_across_x [lattice_points $across_x $logic]
if {[llength $points_across_x] < [llength $points]} {
  set regions $across_x
  set points $points_across_x
}

# groups
# Inputs are tied by the group's own tie cells, eight loads each, the library's fanout limit. Three tie-low
# cells take the flops' clock, data and scan inputs and as many gate inputs as fit, and one tie-high cell
# the flops' resets and the other gate inputs. The flops are left free of dont_touch until the
# clock tree is built, since the tree builder stops on a dont_touch flop.
proc spare_tie {group value} {
  upvar #0 spare_ties ties
  set key "$group $value"
  if {![dict exists $ties $key] || [lindex [dict get $ties $key] 1] >= $::spare_tie_fanout} {
    set count [expr {[dict exists $ties "$key count"] ? [dict get $ties "$key count"] : 0}]
    dict set ties "$key count" [incr count]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set name [format "spare_%d_tie%s_%d" $group [expr {$value ? "hi" : "lo"}] $count]
    set tie [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    dict set ties $key [list $net 0]
    lappend ::spare_group_cells($group) $tie
    lappend ::spare_nets $net
  }
  lassign [dict get $ties $key] net loads
  dict set ties $key [list $net [incr loads]]
  return $net
}

set spare_ties {}
set spare_nets {}
set group 0
foreach point $points {
  lassign $point x y
  set spare_group_cells($group) {}
  set index 0
  set tied_low 0
  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master [format "spare_%d_%s_%d" $group [regsub {^sg13g2_} $master_name {}] $index]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$pin eq "RESET_B"} {
        set value 1
      } elseif {[string match sg13g2_*df* $master_name]} {
        set value 0
      } else {
        set value [expr {[incr tied_low] > $spare_low_inputs}]
      }
      [$inst findITerm $pin] connect [spare_tie $group $value]
    }
    lappend spare_group_cells($group) $inst
    incr index
  }

  # cells in rows of spare_row_width around the point, for the legalizer
  set row_width [ord::microns_to_dbu $spare_row_width]
  set row_height [[lindex $spare_group_cells($group) 0] getMaster]
  set row_height [$row_height getHeight]
  set cells $spare_group_cells($group)
  set rows [expr {int(ceil([tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]] / double($row_width)))}]
  set cursor_x [expr {$x - $row_width / 2}]
  set cursor_y [expr {$y - $rows * $row_height / 2}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > $x + $row_width / 2} {
      set cursor_x [expr {$x - $row_width / 2}]
      incr cursor_y $row_height
    }
    set place_x [expr {min(max($cursor_x, [$core xMin]), [$core xMax] - $width)}]
    set place_y [expr {min(max($cursor_y, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr cursor_x $width
  }
  incr group
}

# supplies first, since global connection skips cells under dont_touch
global_connect
set spare_insts {}
for {set index 0} {$index < $group} {incr index} {
  foreach inst $spare_group_cells($index) {
    lappend spare_insts $inst
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts [format "spare groups: %d in %d regions, %d cells" $group [llength $regions] [llength $spare_insts]]
