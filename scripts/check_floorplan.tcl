set failures 0
set checked 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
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

proc setting_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_flop {master} {
  return [string match "sg13g2_*df*" [$master getName]]
}

proc is_clock_gate {master} {
  return [string match "sg13g2_*lgcp*" [$master getName]]
}

proc is_repeater {master} {
  set name [$master getName]
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_physical {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  return [string match "*decap*" [$master getName]]
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return ""
}

# design
set level [setting LEVEL]
set def_file [setting DEF]
if {![file readable $def_file]} {
  puts "FAIL missing DEF $def_file"
  exit 1
}
foreach lef [setting LEFS] {
  if {![file readable $lef]} {
    puts "FAIL missing LEF $lef"
    exit 1
  }
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $def_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# the flow's own settings for this level, read in a safe interpreter
set settings_file [setting FLOW_SETTINGS]
if {![file readable $settings_file]} {
  puts "FAIL missing flow settings $settings_file"
  exit 1
}
set reader [interp create -safe]
set file [open $settings_file r]
if {[catch {$reader eval [read $file]} message]} {
  puts "FAIL flow settings $settings_file: $message"
  exit 1
}
close $file
proc flow_setting {name {default ""}} {
  if {[$::reader eval [list info exists $name]]} {
    return [$::reader eval [list set $name]]
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL flow settings $::settings_file set no $name"
  exit 1
}
set macro_halo_um [flow_setting macro_halo]
set partition_halo_um [flow_setting partition_halo $macro_halo_um]

proc halo_of {inst} {
  if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    return [expr {round($::macro_halo_um * $::dbu)}]
  }
  return [expr {round($::partition_halo_um * $::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set checks [setting CHECKS]
puts "check-floorplan $level: $def_file ([join $checks {, }])"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_physical $master]} {
    lappend cells $inst
  }
}

# utilization after scan insertion
if {"utilization" in $checks} {
  incr checked
  set target [setting UTILIZATION_PCT]
  set tolerance [setting UTILIZATION_TOLERANCE_PCT]
  set sized [expr {100.0 * [flow_setting utilization]}]
  if {abs($sized - $target) > 1e-6} {
    fail "utilization: the flow sizes the core for $sized%, not $target%"
  }
  set cell_area 0.0
  set unswapped 0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    set master [$inst getMaster]
    if {[is_flop $master] && [$master findMTerm SCD] eq "NULL"} {
      incr unswapped
    }
  }
  if {$unswapped > 0} {
    fail "utilization: $unswapped flops are not scan flops yet, so the area is not the one after scan insertion"
  }

  # macro footprints with halos, clipped to the core, as a union
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [halo_of $inst]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend boxes [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach b $boxes {
        lassign $b x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set blocked [expr {$blocked + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set free [expr {$core_area - $blocked}]
  if {$free <= 0} {
    fail "utilization: macros and halos cover the whole core"
  } else {
    set measured [expr {100.0 * $cell_area / $free}]
    set line [format "utilization %.4g%% (cells %.0f um2, core %.0f um2, macros with halos %.0f um2), target %.4g%% +- %.4g" \
      $measured [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$blocked / $dbu / $dbu}] $target $tolerance]
    if {abs($measured - $target) > $tolerance} {
      fail $line
    } else {
      pass $line
    }
  }
}

# keep-outs around macros
if {"keepouts" in $checks} {
  incr checked
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [halo_of $inst]
    set halo_um [microns $halo]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
      if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set c [$cell getBBox]
      if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
        incr intruders
        if {$intruders <= 10} {
          fail "keep-out: [$cell getName] lies within $halo_um um of [$inst getName]"
        }
      }
    }
  }
  if {$intruders > 10} {
    fail "keep-out: [expr {$intruders - 10}] more cells within the halos"
  }
  if {$intruders == 0} {
    pass "keep-outs: no cell within the halos ($macro_halo_um um, partitions $partition_halo_um um) of [llength $macros] macros"
  }
}

# pin sides
if {"pins" in $checks} {
  incr checked
  set rules [setting PIN_SIDES]
  set wrong 0
  set counted 0
  foreach bterm [$block getBTerms] {
    set sig [$bterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      fail "pins: $name has no side in the floorplan"
      incr wrong
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "pins: $name is not placed"
      incr wrong
      continue
    }
    foreach bpin $bpins {
      set box [$bpin getBBox]
      set sides {}
      if {[$box xMin] <= [$die xMin]} {lappend sides west}
      if {[$box xMax] >= [$die xMax]} {lappend sides east}
      if {[$box yMax] >= [$die yMax]} {lappend sides north}
      if {[$box yMin] <= [$die yMin]} {lappend sides south}
      if {$expected ni $sides} {
        incr wrong
        if {$wrong <= 20} {
          set found [expr {[llength $sides] ? [join $sides /] : "no edge"}]
          fail "pins: $name is on $found, not $expected"
        }
      }
    }
    incr counted
  }
  if {$wrong > 20} {
    fail "pins: [expr {$wrong - 20}] more pins misplaced"
  }
  if {$wrong == 0} {
    pass "pins: $counted signal pins on their edges"
  }

  # A level whose flow sets pins from a list has each listed pin at its place: layer, centre and size.
  set pin_list [flow_setting pin_list none]
  if {$pin_list ne "none"} {
    if {![file readable $pin_list]} {
      fail "pins: missing pin list $pin_list"
    } else {
      set file [open $pin_list]
      set lines [split [read $file] \n]
      close $file
      set listed 0
      set off 0
      foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 6} {
          fail "pins: $pin_list: unreadable line '$line'"
          incr off
          continue
        }
        lassign $line name layer x y width height
        incr listed
        set bterm [$block findBTerm $name]
        set found "not placed"
        if {$bterm ne "NULL" && [llength [$bterm getBPins]] == 1
            && [llength [[lindex [$bterm getBPins] 0] getBoxes]] == 1} {
          set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
          set found [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
        } elseif {$bterm eq "NULL"} {
          set found "no such port"
        }
        set wanted [format "%s %.3f %.3f %.3f %.3f" $layer $x $y $width $height]
        if {$found ne $wanted} {
          incr off
          if {$off <= 20} {
            fail "pins: $name is at $found, the list has $wanted"
          }
        }
      }
      if {$off > 20} {
        fail "pins: [expr {$off - 20}] more pins away from $pin_list"
      }
      if {$listed == 0} {
        fail "pins: $pin_list lists no pin"
      } elseif {$off == 0} {
        pass "pins: $listed pins at the places of $pin_list"
      }
    }
  }
}

# macro rows and orientation
if {"macros" in $checks} {
  incr checked
  set srams {}
  set partitions {}
  foreach inst $macros {
    if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
  }
  set expected_srams [setting SRAM_COUNT]
  if {[llength $srams] != $expected_srams} {
    fail "macros: [llength $srams] SRAMs placed, $expected_srams expected"
  }

  # rows of macros whose heights overlap, from south to north
  set rows {}
  set row {}
  set row_top -1
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] {
    set box [$inst getBBox]
    if {[llength $row] > 0 && [$box yMin] >= $row_top} {
      lappend rows $row
      set row {}
    }
    lappend row $inst
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  if {[llength $row] > 0} {
    lappend rows $row
  }
  if {[llength $rows] != 2} {
    fail "macros: SRAMs stand in [llength $rows] rows, not two facing rows"
  } else {
    set wrong 0
    foreach row $rows orient {MX R0} place {lower upper} {
      foreach inst $row {
        if {[$inst getOrient] ne $orient} {
          incr wrong
          fail "macros: [$inst getName] in the $place row is [$inst getOrient], not $orient"
        }
      }
    }
    set lower_top [tcl::mathfunc::max {*}[lmap inst [lindex $rows 0] {[$inst getBBox] yMax}]]
    set upper_bottom [tcl::mathfunc::min {*}[lmap inst [lindex $rows 1] {[$inst getBBox] yMin}]]
    set gap [microns [expr {$upper_bottom - $lower_top}]]
    if {$wrong == 0} {
      pass [format "macros: %d SRAMs in two rows facing each other across %.1f um" [llength $srams] $gap]
    }
  }

  # partitions stacked south to north with narrow channels
  set expected_partitions [setting_or PARTITION_COUNT 0]
  if {[llength $partitions] != $expected_partitions} {
    fail "macros: [llength $partitions] partitions placed, $expected_partitions expected"
  }
  if {[llength $partitions] > 0} {
    set channel_max [setting CHANNEL_MAX_UM]
    set order [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
    set names {}
    foreach inst $order {
      lappend names [$inst getName]
      if {[$inst getOrient] ni {R0 MX}} {
        fail "macros: [$inst getName] is [$inst getOrient], which moves its west and east pins"
      }
    }
    set expected_order [lsort -dictionary $names]
    if {$names ne $expected_order} {
      fail "macros: partitions from south to north are $names, not $expected_order"
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set below [[lindex $order [expr {$i - 1}]] getBBox]
      set above [[lindex $order $i] getBBox]
      set channel [microns [expr {[$above yMin] - [$below yMax]}]]
      # A gap that holds SRAMs of this level is a band of its own content, not a plain channel.
      set held 0
      foreach sram $srams {
        set box [$sram getBBox]
        if {[$box yMin] >= [$below yMax] && [$box yMax] <= [$above yMin]} {
          incr held
        }
      }
      if {$held > 0} {
        pass [format "macros: band of %.1f um with %d SRAMs between %s and %s" $channel $held [lindex $names [expr {$i - 1}]] [lindex $names $i]]
      } elseif {$channel < 0 || $channel > $channel_max} {
        fail [format "macros: channel of %.1f um between %s and %s, limit %.1f" $channel [lindex $names [expr {$i - 1}]] [lindex $names $i] $channel_max]
      } else {
        pass [format "macros: channel of %.1f um between %s and %s" $channel [lindex $names [expr {$i - 1}]] [lindex $names $i]]
      }
    }
  }
}

# scan chains
if {"chains" in $checks} {
  incr checked
  set max_flops [setting CHAIN_MAX_FLOPS]
  set flow_max [flow_setting max_chain_length]
  if {$flow_max > $max_flops} {
    fail "chains: the flow builds chains of up to $flow_max flops, limit $max_flops"
  }
  set on_chain [dict create]
  set chains 0
  set bad 0

  # a net's clock or enable source, back through repeaters and clock gates
  proc source_of {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        return "undriven"
      }
      lassign $driver kind term
      if {$kind eq "bterm"} {
        return [$term getName]
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[is_repeater $master]} {
        set net [[input_term $inst] getNet]
      } elseif {[is_clock_gate $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[$master isBlock]} {
        return "[$inst getName]/[[$term getMTerm] getName]"
      } else {
        return "[$inst getName] ([$master getName])"
      }
    }
    return "a path over 1000 cells"
  }

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_out\[(\d+)\]$} $name -> index]} {
      continue
    }
    incr chains
    set flops 0
    set clocks {}
    set enables {}
    set partitions {}
    set net [$bterm getNet]
    set steps 0
    set end ""
    while {$end eq ""} {
      if {[incr steps] > 200000} {
        set end "a loop"
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        set end "an undriven net [expr {$net eq {NULL} ? {} : [$net getName]}]"
        break
      }
      lassign $driver kind term
      if {$kind eq "bterm"} {
        set end [$term getName]
        break
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[is_flop $master]} {
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL"} {
          set end "[$inst getName], which has no scan input"
          break
        }
        if {[dict exists $on_chain [$inst getName]]} {
          set end "[$inst getName], already on chain [dict get $on_chain [$inst getName]]"
          break
        }
        dict set on_chain [$inst getName] $index
        incr flops
        set clock [source_of [[$inst findITerm CLK] getNet]]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        set enable [source_of [[$inst findITerm SCE] getNet]]
        if {$enable ni $enables} {
          lappend enables $enable
        }
        set net [$scan_in getNet]
      } elseif {[is_repeater $master]} {
        set net [[input_term $inst] getNet]
      } elseif {[$master isBlock]} {
        set pin [[$term getMTerm] getName]
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
          set end "[$inst getName]/$pin, not a scan output"
          break
        }
        lappend partitions "[$inst getName]:$inner"
        set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      } else {
        set end "[$inst getName] ([$master getName]), which is not on a scan path"
        break
      }
    }

    set label "chain $index"
    if {$end ne "scan_in\[$index\]"} {
      incr bad
      fail "chains: $label from scan_out\[$index\] ends at $end, not scan_in\[$index\]"
      continue
    }
    if {$flops > $max_flops} {
      incr bad
      fail "chains: $label holds $flops flops, limit $max_flops"
    }
    if {[llength $clocks] > 1} {
      incr bad
      fail "chains: $label mixes clocks [join $clocks {, }]"
    }
    if {$enables ne {} && $enables ne {scan_en}} {
      incr bad
      fail "chains: $label has scan enables from [join $enables {, }]"
    }
    if {[llength $partitions] > 0 && $flops > 0} {
      incr bad
      fail "chains: $label runs through [join $partitions {, }] and also holds $flops flops of this level"
    }
    if {[llength $partitions] > 1} {
      incr bad
      fail "chains: $label runs through [join $partitions {, }]"
    }
    set per_partition [setting_or PARTITION_CHAINS 0]
    if {[llength $partitions] == 1 && $per_partition > 0} {
      regexp {(\d+):(\d+)$} [lindex $partitions 0] -> copy inner
      if {$index != $copy * $per_partition + $inner} {
        incr bad
        fail "chains: $label runs through [lindex $partitions 0], which belongs to chain [expr {$copy * $per_partition + $inner}]"
      }
    }
    set through [expr {[llength $partitions] ? " through [lindex $partitions 0]" : ""}]
    puts "     $label: $flops flops$through, clock [expr {[llength $clocks] ? [join $clocks /] : {none}}]"
  }

  set expected_chains [setting CHAIN_COUNT]
  if {$chains != $expected_chains} {
    incr bad
    fail "chains: $chains scan outputs, $expected_chains expected"
  }
  # spare flops stay off the chains, every other flop is on one
  set loose 0
  set spare_flops 0
  foreach inst $cells {
    if {![is_flop [$inst getMaster]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        incr bad
        fail "chains: spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
      }
    } elseif {![dict exists $on_chain [$inst getName]]} {
      incr loose
      if {$loose <= 10} {
        fail "chains: [$inst getName] is on no chain"
      }
    }
  }
  if {$loose > 10} {
    fail "chains: [expr {$loose - 10}] more flops on no chain"
  }
  if {$bad == 0 && $loose == 0} {
    pass "chains: $chains chains, [dict size $on_chain] flops, at most $max_flops a chain, one clock each; $spare_flops spare flops on none"
  }
}

# routing layers: the flow's setting, then pins and wires
if {"layers" in $checks} {
  incr checked
  set tech [[ord::get_db] getTech]
  set signal_top [setting SIGNAL_TOP_LAYER]
  set supply_top [setting SUPPLY_TOP_LAYER]
  set limit_layer [$tech findLayer $signal_top]
  set supply_layer [$tech findLayer $supply_top]
  if {$limit_layer eq "NULL" || $supply_layer eq "NULL"} {
    fail "layers: $signal_top or $supply_top is not a layer of the technology"
  } else {
    set limit [$limit_layer getRoutingLevel]
    set supply_limit [$supply_layer getRoutingLevel]
    foreach kind {signal clock} {
      set flow_top [lindex [split [flow_setting ${kind}_layers] -] end]
      set flow_layer [$tech findLayer $flow_top]
      if {$flow_layer eq "NULL"} {
        fail "layers: the flow's top $kind layer $flow_top is not a layer"
      } elseif {[$flow_layer getRoutingLevel] > $limit} {
        fail "layers: the flow routes $kind nets up to $flow_top, above $signal_top"
      } else {
        pass "layers: the flow routes $kind nets up to $flow_top"
      }
    }
    set high 0
    foreach bterm [$block getBTerms] {
      set sig [$bterm getSigType]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set pin_level [[$box getTechLayer] getRoutingLevel]
          set top [expr {$sig eq "POWER" || $sig eq "GROUND" ? $supply_limit : $limit}]
          if {$pin_level > $top} {
            incr high
            fail "layers: pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }

    # wires as written in the DEF, signal nets apart from special nets
    set section ""
    set in_net 0
    set wire_layers [dict create NETS {} SPECIALNETS {}]
    set file [open $def_file r]
    while {[gets $file line] >= 0} {
      set line [string trim $line]
      if {[regexp {^(SPECIALNETS|NETS)\s+\d+\s*;} $line -> name]} {
        set section $name
        continue
      }
      if {[regexp {^END\s+(SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
      }
      if {$section eq ""} {
        continue
      }
      foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)} $line] {
        dict set wire_layers $section $layer 1
      }
    }
    close $file
    foreach {section top} [list NETS $limit SPECIALNETS $supply_limit] {
      foreach name [dict keys [dict get $wire_layers $section]] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          fail "layers: unknown layer $name in $section"
          incr high
        } elseif {[$layer getRoutingLevel] > $top} {
          fail "layers: [string tolower $section] use $name"
          incr high
        }
      }
    }
    set used [lsort [dict keys [dict get $wire_layers NETS]]]
    if {$high == 0} {
      pass "layers: signal wires on [expr {[llength $used] ? [join $used {, }] : {no layer yet}}], supplies up to $supply_top"
    }
  }
}

if {$checked != [llength $checks]} {
  fail "unknown check among $checks"
}
if {$failures > 0} {
  puts "check-floorplan $level: FAIL ($failures)"
  exit 1
}
puts "check-floorplan $level: PASS"
exit 0
