set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $platform/lef/RM_IHPSG13_1P_*.lef $::env(BUILD_DIR)/fe_slice/fe_slice.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]
set image [file normalize $::env(IMAGE)]
file delete -force $image

# objects by query
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc is_sram {inst} {
  string match RM_IHPSG13_* [[$inst getMaster] getName]
}

proc is_partition {inst} {
  expr {[[$inst getMaster] isBlock] && ![is_sram $inst]}
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc insts_where {test} {
  lmap inst [$::block getInsts] { if {![$test $inst]} continue; set inst }
}

proc by_y {insts} {
  lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts
}
set die [$block getDieArea]
set core [$block getCoreArea]

# regions
# Slices and SRAMs are found by their masters, and the regions between them follow from their outlines.
set srams [insts_where is_sram]
set partitions [by_y [insts_where is_partition]]
proc span {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}

proc widest_gap {insts} {
  set gap {0 0}
  set reach ""
  foreach inst [by_y $insts] {
    set box [$inst getBBox]
    if {$reach ne "" && [$box yMin] - $reach > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $reach [$box yMin]]
    }
    if {$reach eq "" || [$box yMax] > $reach} {
      set reach [$box yMax]
    }
  }
  return $gap
}
set regions {}
if {[llength $partitions] > 0} {
  lassign [span $partitions] slices_west slices_south slices_east slices_north
  lassign [widest_gap $partitions] band_south band_north
  lassign [widest_gap $srams] strip_south strip_north
  dict set regions "port column" [list [$core xMin] [$core yMin] $slices_west [$core yMax]]
  dict set regions spine [list $slices_east [$core yMin] [$core xMax] [$core yMax]]
  dict set regions band [list $slices_west $band_south $slices_east $band_north]
  dict set regions strip [list $slices_west $strip_south [lindex [span $srams] 2] $strip_north]
} elseif {[llength $srams] > 0} {
  lassign [span $srams] cluster_west cluster_south cluster_east cluster_north
  lassign [widest_gap $srams] band_south band_north
  dict set regions "bank band" [list $cluster_west $band_south $cluster_east $band_north]
  dict set regions "east region" [list $cluster_east [$core yMin] [$core xMax] [$core yMax]]
}

proc region_of {inst} {
  lassign [$inst getLocation] x y
  foreach name {"port column" spine "bank band" "east region" band} {
    if {![dict exists $::regions $name]} continue
    lassign [dict get $::regions $name] west south east north
    if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
      return $name
    }
  }
  return ""
}

# the slices' own SRAMs
# The top reads each slice as an abstract without its macros. Copies of the slice's SRAMs are placed in the
# top's database at the positions of the slice's own layout, only for the picture, and are never written.
set partition_srams {}
if {[info exists ::env(SLICE_DEF)]} {
  set placements {}
  set stream [open $::env(SLICE_DEF)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      lappend placements [list [string map {\\ {}} $name] $master $x $y $orient]
    }
    if {[string match {END COMPONENTS*} $line]} break
  }
  close $stream
  foreach partition [insts_where is_partition] {
    lassign [$partition getOrigin] origin_x origin_y
    lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$partition getOrient]] sign_x sign_y
    foreach placement $placements {
      lassign $placement name master_name x y orient
      set master [[ord::get_db] findMaster $master_name]
      set west [expr {$origin_x + $sign_x * $x}]
      set east [expr {$origin_x + $sign_x * ($x + [$master getWidth])}]
      set south [expr {$origin_y + $sign_y * $y}]
      set north [expr {$origin_y + $sign_y * ($y + [$master getHeight])}]
      set copy [odb::dbInst_create $block $master "[$partition getName]/$name"]
      $copy setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
      $copy setLocation [expr {min($west, $east)}] [expr {min($south, $north)}]
      $copy setPlacementStatus FIRM
      lappend partition_srams $copy
    }
  }
}

# standard cells by module
# Synthesis keeps the module path only in the names of registers and some named cells. Every other cell
# takes the module that most of its signal neighbours have, in a few passes outward from the named ones.
# Nets of more than 16 pins are left out, since a high-fanout select says little about where a cell belongs.
set module_groups {
  fe_slice {u_bank bank u_window "reorder window" u_ingress ingress u_hash hash u_result result u_mgmt_receiver "FDB link"}
  maduraite_fe {u_crossbar crossbar u_vlan "VLAN stage" u_control control u_out "output stages"
    port_buf "port buffers" u_mgmt_sender "FDB link" u_mbist "memory test"}
}

proc module_prefix {name} {
  foreach {prefix label} [dict get $::module_groups [$::block getName]] {
    if {[string match "$prefix*" $name]} {
      return $label
    }
  }
  return ""
}

proc modules_by_neighbour {} {
  set module {}
  set open {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set label [module_prefix [$inst getName]]
    if {$label ne ""} {
      dict set module $inst $label
    } else {
      lappend open $inst
    }
  }
  for {set pass 0} {$pass < 8 && [llength $open] > 0} {incr pass} {
    set found {}
    set still_open {}
    foreach inst $open {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $module $neighbour]} {
            dict incr votes [dict get $module $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $inst
        continue
      }
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    set module [dict merge $module $found]
    set open $still_open
  }
  return $module
}

# clock trees
# A tree is followed from its port through every cell whose output drives a clock net, so registers and
# SRAMs end it.
proc clock_tree {root} {
  set nets [list $root]
  set cells {}
  set seen [dict create $root 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set drives 0
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set drives 1
        if {![dict exists $seen $net]} {
          dict set seen $net 1
          lappend nets $net
        }
      }
      if {$drives && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend cells $inst
      }
    }
  }
  list $nets $cells
}

# The trunk is laid by the clock scripts, whose buffers are named clock_* and apb_clock_*. The tree
# builder's local trees hang from its taps.
proc is_trunk_cell {inst} {
  expr {[string match clock_* [$inst getName]] || [string match apb_clock_* [$inst getName]]}
}

proc is_trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [is_trunk_cell [$iterm getInst]]
    }
  }
  return 1
}

proc sram_name {inst} {
  set name [$inst getName]
  if {[regexp {g_way\\?\[(\d+)\\?\]} $name -> index]} {
    return "way $index"
  }
  if {[regexp {u_vlan\.g_memory\\?\[(\d+)\\?\]} $name -> index]} {
    return "VLAN $index"
  }
  if {[string match *u_protection* $name]} {
    return MEP
  }
  return [[$inst getMaster] getName]
}

# display
# The gui draws in the palette of its eight highlight groups, listed here for the legends.
set palette {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
proc hide {args} {
  foreach control $args {
    gui::set_display_controls $control visible false
  }
}

proc label {x y text {color white} {anchor center}} {
  gui::add_label [microns $x] [microns $y] $text $anchor $color $::text_size
}

proc label_box {box text} {
  lassign $box west south east north
  label [expr {($west + $east) / 2}] [expr {($south + $north) / 2}] $text
}

proc legend {entries} {
  set x [expr {[$::die xMin] + $::character}]
  set y [expr {[$::die yMin] - $::legend_height / 2}]
  foreach {text color} $entries {
    label $x $y $text $color "left center"
    set x [expr {$x + ([string length $text] + 4) * $::character}]
  }
}

# Sizes on the layout follow from the picture's width, so that text keeps its size in pixels.
set width $::env(WIDTH)
set text_size [expr {max(13, $width / 110)}]
set pixel [expr {double([$die dx]) / $width}]
set legend_height [expr {round(3.0 * $text_size * $pixel)}]
set character [expr {round(0.65 * $text_size * $pixel)}]
set margin [expr {round(8 * $pixel)}]

proc label_partitions {} {
  foreach partition $::partitions {
    set box [$partition getBBox]
    label [expr {[$box xMax] - [$box getDX] / 4}] [expr {[$box yMin] + [$box getDY] / 2}] [$partition getName]
  }
}

proc label_regions {names} {
  foreach name $names {
    if {![dict exists $::regions $name]} continue
    lassign [dict get $::regions $name] west south east north
    if {$name eq "port column"} {
      set box [[lindex $::partitions 0] getBBox]
      label [expr {$east + $::character}] [expr {[$box yMin] + [$box getDY] / 2}] $name white "left center"
    } elseif {$name eq "band"} {
      label [expr {$east - ($east - $west) / 4}] [expr {($south + $north) / 2}] $name
    } else {
      label_box [list $west $south $east $north] $name
    }
  }
}

proc draw {} {
  global block view regions srams partition_srams palette
  hide "Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Misc/Instances/Names" "Misc/Instances/Pins" \
    "Misc/Scale bar"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      hide "Layers/[$layer getName]"
    }
  }

  switch $view {
    layout {
      set entries [list SRAMs [lindex $palette 1]]
      foreach inst [concat $srams $partition_srams] {
        gui::highlight_inst [$inst getName] 1
      }
      set region_groups {"port column" 4 band 2 spine 0 "bank band" 2 "east region" 0}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set region [region_of $inst]
        if {[dict exists $region_groups $region]} {
          gui::highlight_inst [$inst getName] [dict get $region_groups $region]
        }
      }
      dict for {region group} $region_groups {
        if {[dict exists $regions $region]} {
          lappend entries "$region cells" [lindex $palette $group]
        }
      }
      label_partitions
      label_regions {"port column" band spine}
      legend $entries
    }
    placement {
      set labels [lmap {prefix label} [dict get $::module_groups [$block getName]] { set label }]
      dict for {inst label} [modules_by_neighbour] {
        gui::highlight_inst [$inst getName] [lsearch $labels $label]
      }
      set entries {}
      foreach label $labels {
        lappend entries $label [lindex $palette [lsearch $labels $label]]
      }
      set spares [insts_where is_spare]
      foreach inst $spares {
        gui::highlight_inst [$inst getName] 7
      }
      if {[llength $spares]} {
        lappend entries "spare groups" [lindex $palette 7]
      }
      foreach inst [concat $srams $partition_srams] {
        set box [$inst getBBox]
        label_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [sram_name $inst]
      }
      label_partitions
      label_regions {"port column" band strip spine "bank band" "east region"}
      legend $entries
    }
    clock {
      hide "Nets/Signal" "Nets/Scan" "Nets/Reset" "Nets/Tie off"
      set entries {}
      set local_nets 0
      set tree_cells 0
      foreach {port group} {clk 1 pclk 2} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} continue
        lassign [clock_tree [$bterm getNet]] nets cells
        set trunk_nets 0
        foreach net $nets {
          if {[is_trunk_net $net]} {
            gui::highlight_net [$net getName] $group
            incr trunk_nets
          } else {
            gui::highlight_net [$net getName] 5
            incr local_nets
          }
        }
        foreach cell $cells {
          if {[string match *slgcp* [[$cell getMaster] getName]]} {
            gui::highlight_inst [$cell getName] 3
          } elseif {[is_trunk_cell $cell]} {
            gui::highlight_inst [$cell getName] 4
          } else {
            gui::highlight_inst [$cell getName] 0
          }
        }
        lappend entries "$port trunk ($trunk_nets nets)" [lindex $palette $group]
        incr tree_cells [llength $cells]
      }
      if {$tree_cells == 0} {
        error "picture: no clock tree hangs from the clock ports"
      }
      lappend entries "local trees ($local_nets nets) and their sinks" [lindex $palette 5] \
        "trunk buffers" [lindex $palette 4] "local buffers" [lindex $palette 0] "clock gates" [lindex $palette 3]
      label_partitions
      legend $entries
    }
    default {
      error "picture: no view named $view"
    }
  }

  gui::save_image $::image [microns [expr {[$::die xMin] - $::margin}]] [microns [expr {[$::die yMin] - $::legend_height}]] \
    [microns [expr {[$::die xMax] + $::margin}]] [microns [expr {[$::die yMax] + $::margin}]] $::width
}

gui::show draw false
if {![file exists $image]} {
  puts "picture: $image was not written"
  exit 1
}
