set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set signoff_out $::env(SIGNOFF_OUT)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set flow_spef_dir [expr {[info exists ::env(FLOW_SPEF_DIR)] ? $::env(FLOW_SPEF_DIR) : "$build_dir/$level"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set setting [expr {[info exists ::env(SETTING)] ? $::env(SETTING) : ""}]

proc need {file} {
  if {![file readable $file]} { error "missing input $file" }
  return $file
}

proc plain {name} { string map {\\ {}} $name }

# sign-off's slow corner of the functional mode
set corner_dirs [glob -nocomplain -type d $signoff_out/timing/func/slow_*]
if {[llength $corner_dirs] != 1} { error "expected one slow corner under $signoff_out/timing/func, found [llength $corner_dirs]" }
set signoff_timing [lindex $corner_dirs 0]
set signoff_corner [file tail $signoff_timing]
set signoff_spef [need $signoff_out/parasitics/$signoff_corner.spef]

# wires of the named nets in one SPEF file: {net {total coupling resistance}} in fF and ohm
proc spef_nets {file names} {
  set channel [open $file]
  fconfigure $channel -buffersize 4194304
  set data [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $data -> c_value c_unit]
      || ![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $data -> r_value r_unit]} {
    error "$file has no units"
  }
  set c_scale [expr {$c_value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $c_unit]]}]
  set r_scale [expr {$r_value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $r_unit]]}]

  set first_net [string first "\n*D_NET " $data]
  set map_start [string first "\n*NAME_MAP" $data]
  set index {}
  if {$map_start >= 0 && $map_start < $first_net} {
    foreach {- number name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $data $map_start $first_net]] {
      dict set index [plain $name] *$number
    }
  }

  set found {}
  foreach name $names {
    set key [expr {[dict exists $index $name] ? [dict get $index $name] : $name}]
    set at [string first "\n*D_NET $key " $data $first_net]
    if {$at < 0} continue
    set text [string range $data $at+1 [string first "\n*END" $data $at]]
    set lines [split $text \n]
    set total [expr {[lindex [lindex $lines 0] 2] * $c_scale}]
    set coupling 0.0
    set resistance 0.0
    set part ""
    foreach line [lrange $lines 1 end] {
      if {[string index $line 0] eq "*"} {
        set part [lindex $line 0]
        continue
      }
      if {$part eq "*CAP" && [llength $line] == 4} {
        set coupling [expr {$coupling + [lindex $line 3] * $c_scale}]
      } elseif {$part eq "*RES" && [llength $line] >= 4} {
        set resistance [expr {$resistance + [lindex $line 3] * $r_scale}]
      }
    }
    dict set found $name [list $total $coupling $resistance]
  }
  return $found
}

# one path as report_checks prints it, cut into stages
# Each stage is the driver's cell delay and the wire delay to the next pin on the path, keyed by the net
# between them. The launching clock ends where the startpoint's pin begins the data.
proc parse_path {text startpoint} {
  set path [dict create launch {} data {} capture {} corner "" points {}]
  set phase arrival
  set section launch
  set driver ""
  set net ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line eq "" || [string match ---* $line] || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Fanout|\s+\(|\s+Cap)} $line]} continue
    if {[regexp {^Corner: (\S+)} $line -> corner]} {
      dict set path corner $corner
      continue
    }
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
      set net [plain $name]
      continue
    }
    if {[regexp {^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ([\^v]) (\S+) \((.*)\)$} $line -> fanout cap slew delay time edge pin cell]} {
      set pin [plain $pin]
      if {$phase eq "arrival" && $section eq "launch" && $pin eq $startpoint} {
        set section data
        set driver ""
      }
      if {$phase eq "arrival"} { dict lappend path points $pin }
      if {$fanout ne "" || $cell eq "in" && $driver eq ""} {
        set driver [list $pin $cell $delay $fanout $cap]
        set net ""
      } elseif {$driver ne ""} {
        lassign $driver driver_pin driver_cell cell_delay fanout cap
        dict lappend path $section [dict create net $net driver $driver_pin cell $driver_cell load $pin \
          cell_delay $cell_delay wire_delay $delay fanout $fanout load_cap $cap slew $slew]
        set driver ""
      }
      dict set path ${section}_end $time
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+(?:[\^v] )?(.*)$} $line -> delay time what]} {
      switch -glob -- $what {
        "clock * edge)" {
          dict set path [expr {$phase eq "required" ? "capture_edge" : "launch_edge"}] $time
        }
        "clock source latency" { dict set path ${section}_source $delay }
        "input external delay" { dict set path input_delay $delay }
        "clock uncertainty" { dict set path uncertainty $delay }
        "clock reconvergence pessimism" { dict set path crpr $delay }
        "library setup time" -
        "output external delay" -
        "library * time" { dict set path check $delay }
        default { error "unparsed line: $line" }
      }
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+data arrival time$} $line -> time]} {
      if {$phase ne "arrival"} continue
      dict set path arrival $time
      set phase required
      set section capture
      set driver ""
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+data required time$} $line -> time]} {
      dict set path required $time
      continue
    }
    if {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack $slack
      continue
    }
    error "unparsed line: $line"
  }
  foreach key {slack arrival required launch_edge launch_source launch_end capture_edge capture_source capture_end} {
    if {![dict exists $path $key]} { error "no $key in the path to [lindex [dict get $path points] end]" }
  }
  if {![llength [dict get $path data]]} { error "the path to [lindex [dict get $path points] end] does not pass $startpoint" }

  # the stages must add up to the path's own times
  set spans [dict create \
    launch [expr {[dict get $path launch_end] - [dict get $path launch_edge] - [dict get $path launch_source]}] \
    data [expr {[dict get $path arrival] - [dict get $path launch_end] - ([dict exists $path input_delay] ? [dict get $path input_delay] : 0.0)}] \
    capture [expr {[dict get $path capture_end] - [dict get $path capture_edge] - [dict get $path capture_source]}]]
  dict for {section span} $spans {
    set sum 0.0
    foreach stage [dict get $path $section] {
      set sum [expr {$sum + [dict get $stage cell_delay] + [dict get $stage wire_delay]}]
    }
    if {abs($sum - $span) > 0.002} {
      error "the stages of the $section section to [lindex [dict get $path points] end] add up to $sum ns, not $span ns"
    }
  }
  return $path
}

# sign-off's worst setup endpoints of func at slow
# Recovery checks are left out: only data setup and output budgets count.
proc signoff_endpoints {facts count} {
  set rows {}
  set channel [open $facts]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    if {![string match *setup [lindex $fields 2]]} continue
    lappend rows [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6] [lindex $fields 2]]
  }
  close $channel
  if {![llength $rows]} { error "$facts lists no setup slack" }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# timer sessions, one per setting
if {$setting ne ""} {
  set endpoints {}
  set channel [open [need $out_dir/$level.endpoints]]
  while {[gets $channel line] >= 0} { lappend endpoints [split $line \t] }
  close $channel

  if {$setting eq "flow"} {
    # the routed stage as flow/route.tcl leaves it for its report
    source flow/$level.tcl
    set corners {slow fast}
    set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
    set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [need $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
      foreach macro $macro_masters {
        read_liberty -corner $corner [need $build_dir/lib/${macro}_[dict get $macro_corners $corner].lib]
      }
      foreach block $block_masters {
        read_liberty -corner $corner [need $build_dir/$block/${block}_${corner}.lib]
      }
    }
    read_lef [need $platform/lef/sg13g2_tech.lef]
    read_lef [need $platform/lef/sg13g2_stdcell.lef]
    foreach macro $macro_masters {
      read_lef [need $platform/lef/$macro.lef]
    }
    foreach block $block_masters {
      read_lef [need $build_dir/$block/$block.lef]
    }
    # A timer whose database format is older than the flow's reads the routed netlist of the same stage.
    set source database
    if {[catch {read_db [need $build_dir/$level/6_route.odb]} message]} {
      puts "6_route.odb: $message; the routed netlist stands in"
      read_verilog [need $build_dir/$level/routed.v]
      link_design $level
      set source netlist
    }

    # The routed report reads the constraints between two reads of the parasitics, so that the port budgets
    # count from the extracted clock arrivals. Layout frees the scan enable and the listed ports.
    set spef_files {}
    foreach corner $corners {
      dict set spef_files $corner [need $flow_spef_dir/route_$corner.spef]
      read_spef -corner $corner [dict get $spef_files $corner]
    }
    set ::clock_tree_built 1
    read_sdc constraints/${level}_func.sdc
    if {[info exists layout_free_ports]} {
      unset_case_analysis [get_ports $layout_free_ports]
    }
    unset_case_analysis [get_ports scan_en]
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A*CLK"]
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clocks
    foreach corner $corners {
      read_spef -corner $corner [dict get $spef_files $corner]
    }
    set slow_spef [dict get $spef_files slow]
  } else {
    # sign-off's final layout, parasitics and libraries, as its timing of the corner logged them
    set script [open [need $signoff_timing/sta.tcl]]
    set logged [read $script]
    close $script
    if {![regexp -line {^set ::so::libs \[list (.*)\]$} $logged -> libraries]} { error "no library list in $signoff_timing/sta.tcl" }
    if {![regexp -line {^set ::so::vars \[list (.*)\]$} $logged -> variables]} { error "no variables in $signoff_timing/sta.tcl" }
    # A build that was moved keeps its block views under the new build folder.
    foreach library $libraries {
      if {![file readable $library] && [regexp {/build/(.*)$} $library -> tail]} {
        set library $build_dir/$tail
      }
      read_liberty [need $library]
    }
    read_db [need $signoff_out/layout/final.odb]
    read_spef $signoff_spef
    foreach {name value} $variables {
      set ::$name $value
      set ::env($name) $value
    }
    set ::clock_tree_built 1
    source constraints/${level}_func.sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef $signoff_spef
    set slow_spef $signoff_spef
    set source database
  }
  set_cmd_units -time ns -capacitance fF -resistance kohm

  set result [open $out_dir/$level.$setting.tsv w]
  puts $result [join [list worst [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] $source] \t]
  set nets {}
  set number 0
  foreach endpoint $endpoints {
    lassign $endpoint - end start
    incr number
    if {[llength [get_ports -quiet $start]]} {
      set from [list -from [get_ports $start]]
    } else {
      set from [list -through [get_pins $start]]
    }
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    sta::redirect_string_begin
    report_checks -path_delay max {*}$from -to $to -format full_clock_expanded -fields {input_pin net cap slew fanout} -digits 4
    set text [sta::redirect_string_end]
    set path [parse_path $text $start]
    set fields [list path $number]
    foreach key {slack arrival required launch_end capture_end capture_edge corner} {
      lappend fields [dict get $path $key]
    }
    foreach key {input_delay uncertainty crpr check} {
      lappend fields [expr {[dict exists $path $key] ? [dict get $path $key] : 0.0}]
    }
    foreach section {launch capture} {
      lappend fields [dict get [lindex [dict get $path $section] end] load]
    }
    puts $result [join $fields \t]
    puts $result [join [list points $number {*}[dict get $path points]] \t]
    foreach section {launch data capture} {
      foreach stage [dict get $path $section] {
        dict with stage {
          puts $result [join [list stage $number $section $net $driver $cell $load $cell_delay $wire_delay $fanout $load_cap] \t]
          dict set nets $net 1
        }
      }
    }
  }
  dict for {net wires} [spef_nets $slow_spef [dict keys $nets]] {
    puts $result [join [list net $net {*}$wires] \t]
  }
  close $result
  exit 0
}

# endpoints, then both settings side by side
file mkdir $out_dir
set endpoints [signoff_endpoints [need $signoff_timing/sta.tsv] $path_count]
set channel [open $out_dir/$level.endpoints w]
foreach endpoint $endpoints { puts $channel [join $endpoint \t] }
close $channel

set started [clock seconds]
set child_threads [expr {max(1, $threads / 2)}]
# The flow's setting runs in the flow's own timer where FLOW_TIMER names it.
set timers [dict create signoff openroad flow [expr {[info exists ::env(FLOW_TIMER)] ? $::env(FLOW_TIMER) : "openroad"}]]
set sessions {}
foreach name {flow signoff} {
  set ::env(SETTING) $name
  set log $out_dir/$level.$name.log
  dict set sessions $name [open "|[dict get $timers $name] -no_init -no_splash -exit -threads $child_threads [info script] >& $log" w]
}
unset ::env(SETTING)
set failed 0
dict for {name session} $sessions {
  if {[catch {close $session}]} {
    puts "the $name setting failed, see $out_dir/$level.$name.log"
    set failed 1
  }
}
if {$failed} { exit 1 }
set elapsed [expr {[clock seconds] - $started}]

proc read_setting {file} {
  set setting [dict create paths {} nets {} points {}]
  set stages {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst {
        dict set setting worst [lindex $fields 1]
        dict set setting source [lindex $fields 2]
      }
      path {
        lassign [lrange $fields 1 end] number slack arrival required launch_end capture_end capture_edge corner input_delay uncertainty crpr check \
          launch_pin capture_pin
        dict set setting paths $number [dict create slack $slack arrival $arrival required $required \
          launch $launch_end capture [expr {$capture_end - $capture_edge}] corner $corner input_delay $input_delay \
          uncertainty $uncertainty crpr $crpr check $check launch_pin $launch_pin capture_pin $capture_pin]
      }
      points { dict set setting points [lindex $fields 1] [lrange $fields 2 end] }
      stage {
        lassign [lrange $fields 1 end] number section net driver cell load cell_delay wire_delay fanout load_cap
        dict lappend stages $number [list $section $net $driver $cell [expr {$cell_delay + $wire_delay}] $load_cap]
      }
      net { dict set setting nets [lindex $fields 1] [lrange $fields 2 end] }
    }
  }
  close $channel
  dict set setting stages $stages
  return $setting
}
set flow [read_setting $out_dir/$level.flow.tsv]
set signoff [read_setting $out_dir/$level.signoff.tsv]

# sign-off's own slack must come back in its setting
set mismatches 0
set number 0
foreach endpoint $endpoints {
  incr number
  set timed [dict get $signoff paths $number slack]
  if {abs($timed - [lindex $endpoint 0]) > 0.0006} {
    puts "sign-off's setting gives [lindex $endpoint 1] [format %+.4f $timed] ns where sign-off gave [format %+.4f [lindex $endpoint 0]] ns"
    incr mismatches
  }
}
if {$mismatches} { error "$mismatches paths do not come back with sign-off's slack" }

# the flow's own report, where its own parasitics are read
set stage_report $build_dir/$level/route.rpt
if {$flow_spef_dir eq "$build_dir/$level" && [dict get $flow source] eq "database"} {
  need $stage_report
  set report_file [open $stage_report]
  regexp -line {^setup_wns_ns\s+(\S+)} [read $report_file] -> reported
  close $report_file
  if {abs([dict get $flow worst] - $reported) > 0.0015} {
    error "the flow's setting gives a worst setup slack of [dict get $flow worst] ns where the routed stage reported $reported ns"
  }
}

proc signed {value} { format %+.4f $value }
proc or_blank {wires index format} {
  if {$wires eq ""} { return - }
  format $format [lindex $wires $index]
}

set report [open $out_dir/$level.rpt w]
set summary [open $out_dir/$level.tsv w]
puts $summary [join {rank endpoint startpoint flow_slack signoff_slack difference same_data_pins} \t]
proc out {args} {
  puts $::report [join $args]
  puts [join $args]
}

out "$level: sign-off's $path_count worst setup endpoints (func, $signoff_corner) timed in the flow's setting"
out "(routed [dict get $flow source], views and constraints of the routed stage, parasitics from $flow_spef_dir,"
out "timed by [dict get $timers flow]) and in sign-off's"
out "(its final layout and parasitics, the functional constraints, propagated clocks)."
out "worst setup slack of the whole level: flow [signed [dict get $flow worst]] ns, sign-off [signed [dict get $signoff worst]] ns"
out ""

set number 0
set over 0
foreach endpoint $endpoints {
  lassign $endpoint - end start
  incr number
  set flow_path [dict get $flow paths $number]
  set signoff_path [dict get $signoff paths $number]
  set difference [expr {[dict get $flow_path slack] - [dict get $signoff_path slack]}]
  if {abs($difference) > 0.03} { incr over }
  set flow_points [dict get $flow points $number]
  set signoff_points [dict get $signoff points $number]
  set same [expr {[lrange $flow_points [lsearch -exact $flow_points $start] end] eq [lrange $signoff_points [lsearch -exact $signoff_points $start] end]}]
  puts $summary [join [list $number $end $start [dict get $flow_path slack] [dict get $signoff_path slack] [format %.4f $difference] $same] \t]

  out "path $number: $start -> $end"
  out "  slack flow [signed [dict get $flow_path slack]]  sign-off [signed [dict get $signoff_path slack]]  difference [signed $difference] ns"
  if {!$same} { out "  the data path runs through other pins in the two settings" }

  # terms of the slack
  foreach {label key sign} {"launching clock" launch -1 "data path" data -1 "capturing clock" capture 1 "reconvergence credit" crpr 1 "setup or budget" check 1} {
    set values {}
    foreach path [list $flow_path $signoff_path] {
      if {$key eq "data"} {
        lappend values [expr {[dict get $path arrival] - [dict get $path launch] - [dict get $path input_delay]}]
      } else {
        lappend values [dict get $path $key]
      }
    }
    lassign $values flow_value signoff_value
    set at ""
    if {$key in {launch capture}} {
      set pins [list [dict get $flow_path ${key}_pin] [dict get $signoff_path ${key}_pin]]
      set at [expr {[lindex $pins 0] eq [lindex $pins 1] ? "  at [lindex $pins 0]" : "  at [join $pins { and at }]"}]
    }
    out [format "  %-22s flow %8.4f  sign-off %8.4f  on the slack %+.4f%s" $label $flow_value $signoff_value [expr {$sign * ($flow_value - $signoff_value)}] $at]
  }

  # net by net
  set rows {}
  foreach section {launch data capture} {
    foreach side {flow signoff} {
      foreach stage [dict get [set $side] stages $number] {
        lassign $stage stage_section net driver cell delay load_cap
        if {$stage_section eq $section} {
          dict set rows [list $section $net] $side [list $driver $cell $delay $load_cap]
        }
      }
    }
  }
  set shares {}
  dict for {key row} $rows {
    set section [lindex $key 0]
    if {[dict exists $row flow] && [dict exists $row signoff]} {
      set change [expr {[lindex [dict get $row flow] 2] - [lindex [dict get $row signoff] 2]}]
      dict set shares $key [expr {$section eq "capture" ? $change : -$change}]
    }
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {key share} $shares { list $key [expr {abs($share)}] }]]
  set flagged {}
  foreach item [lrange $ranked 0 2] {
    if {[lindex $item 1] >= 0.005} { lappend flagged [lindex $item 0] }
  }
  out [format "  %-8s %-44s %-18s %17s %17s %17s %17s %8s" section net driver "C total fF" "C coupling fF" "R ohm" "stage ns" "on slack"]
  out [format "  %-8s %-44s %-18s %17s %17s %17s %17s" "" "" "" "flow / sign-off" "flow / sign-off" "flow / sign-off" "flow / sign-off"]
  dict for {key row} $rows {
    lassign $key section net
    set flow_wires [expr {[dict exists $flow nets $net] ? [dict get $flow nets $net] : ""}]
    set signoff_wires [expr {[dict exists $signoff nets $net] ? [dict get $signoff nets $net] : ""}]
    set cell [lindex [expr {[dict exists $row signoff] ? [dict get $row signoff] : [dict get $row flow]}] 1]
    set delays [lmap side {flow signoff} { expr {[dict exists $row $side] ? [format %.4f [lindex [dict get $row $side] 2]] : "-"} }]
    set share [expr {[dict exists $shares $key] ? [signed [dict get $shares $key]] : "-"}]
    set mark [expr {$key in $flagged ? " <<" : ""}]
    out [format "  %-8s %-44s %-18s %8s/%-8s %8s/%-8s %8s/%-8s %8s/%-8s %8s%s" $section $net $cell \
      [or_blank $flow_wires 0 %.2f] [or_blank $signoff_wires 0 %.2f] \
      [or_blank $flow_wires 1 %.2f] [or_blank $signoff_wires 1 %.2f] \
      [or_blank $flow_wires 2 %.1f] [or_blank $signoff_wires 2 %.1f] \
      {*}$delays $share $mark]
  }
  out ""
}

out "summary (ns)"
out [format "  %-4s %-60s %-60s %8s %8s %8s" rank endpoint startpoint flow sign-off diff]
set number 0
foreach endpoint $endpoints {
  lassign $endpoint - end start
  incr number
  set flow_slack [dict get $flow paths $number slack]
  set signoff_slack [dict get $signoff paths $number slack]
  out [format "  %-4d %-60s %-60s %+8.4f %+8.4f %+8.4f" $number $end $start $flow_slack $signoff_slack [expr {$flow_slack - $signoff_slack}]]
}
out "$over of [llength $endpoints] paths differ by more than 0.03 ns; both settings took $elapsed s"
close $report
close $summary
