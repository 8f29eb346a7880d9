set stage_input 1_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# clock domain of each register
set domain_of [dict create]
dict for {clock ports} $scan_chains {
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] getName] eq "sg13g2_dfrbpq_1"} {
      dict set domain_of [$inst getName] $clock
    }
  }
}

# scan flops
# The twin has two more pins, so each flop is rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
if {$swapped != [dict size $domain_of]} {
  error "scan: $swapped flops swapped, but [dict size $domain_of] have a scan clock"
}

# first placement for the stitch
global_placement -skip_io -density $place_density

proc load_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

proc remove_tie_tree {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]] && ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      error "scan: [$net getName] is driven by [$inst getName], not by a tie"
    }
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { $pin getNet } else continue }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie_tree $input
    }
  }
  odb::dbNet_destroy $net
}

proc stitch {members in_port out_port} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_term connect $net
  }
  foreach flop $members {
    [$flop findITerm SCD] connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set out_term [$block findBTerm $out_port]
  set tied [$out_term getNet]
  $out_term disconnect
  $out_term connect $net
  if {$tied ne "NULL"} {
    remove_tie_tree $tied
  }
}

# chains
# Flops are taken in lanes 40 um wide, up one lane and down the next, and the lanes are cut into chains of
# equal length. A synchronizer's first stage is stitched straight into its second stage, so that its output
# still drives only that stage and never ends a chain.
set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s  %-40s %s" chain clock flops first last]
set lane_width 40.0
dict for {clock ports} $scan_chains {
  set units {}
  set paired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $clock} continue
    if {$name in $paired} continue
    set unit [list $inst]
    if {[string match {*stage1*} $name]} {
      set second [load_flops [[$inst findITerm Q] getNet]]
      if {[llength $second] != 1} {
        error "scan: synchronizer stage $name drives [llength $second] flops"
      }
      lappend unit [lindex $second 0]
      lappend paired [[lindex $second 0] getName]
    }
    lassign [[lindex $unit 0] getLocation] x y
    set lane [expr {int([ord::dbu_to_microns $x] / $lane_width)}]
    lappend units [list $lane [expr {$lane % 2 ? -$y : $y}] $unit]
  }
  set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
  set units [lmap entry $units { lindex $entry 2 }]
  set units [lmap unit $units { if {[llength $unit] == 1 && [[lindex $unit 0] getName] in $paired} continue; set unit }]

  set total [llength [concat {*}$units]]
  set chains [llength $ports]
  set index 0
  set members {}
  foreach unit $units {
    lappend members {*}$unit
    set target [expr {($total * ($index + 1)) / $chains}]
    if {[llength $members] >= $target - ($total * $index) / $chains || $unit eq [lindex $units end]} {
      set chain [lindex $ports $index]
      if {[llength $members] > $max_chain_length} {
        error "scan: chain $chain has [llength $members] flops"
      }
      stitch $members "scan_in\[$chain\]" "scan_out\[$chain\]"
      puts $report [format "%-6d %-6s %6d  %-40s %s" $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr index
      set members {}
    }
  }
  if {$index != $chains} {
    error "scan: $index of $chains chains on $clock stitched"
  }
}
close $report

write_db $build/2_scan.odb
write_def $build/2_scan.def
