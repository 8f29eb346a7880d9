set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

set level [setting LEVEL]
set build [setting BUILD]

# stage figures of the flow
set figures [dict create]
set report [open [readable $build/final.rpt] r]
foreach line [split [read $report] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    puts "FAIL unparsed line in final.rpt: $line"
    exit 1
  }
  dict set figures [lindex $line 0] [lindex $line 1]
}
close $report
foreach name {setup_wns_ns hold_wns_ns} {
  if {![dict exists $figures $name]} {
    fail "final.rpt has no $name"
  } elseif {[dict get $figures $name] < 0} {
    fail "$name is [dict get $figures $name]"
  }
}

# router violations, one marker a violation in the router's report
set markers 0
set report [open [readable $build/route_drc.rpt] r]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string tolower [string trim $line]]]} {
    incr markers
  }
}
close $report
if {$markers > 0} {
  fail "the router left $markers violations"
}

# the routed layout
foreach lef [setting LEFS] {
  read_lef [readable $lef]
}
foreach lib [setting LIBS] {
  read_liberty [readable $lib]
}
read_def [readable $build/final.def]
set block [ord::get_db_block]
set die [$block getDieArea]

# macros inside the die and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  lappend macros $inst
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# supply pins on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not on a supply net"
}

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      fail "net [$net getName] with $pins pins is not routed"
    }
  }
}
if {$unrouted > 10} {
  fail "[expr {$unrouted - 10}] more nets are not routed"
}

# endpoints without a constraint, in the functional mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [readable [setting SDC]]
with_output_to_variable listing {
  check_setup -verbose -unconstrained_endpoints
}
set count 0
foreach line [split $listing "\n"] {
  if {[regexp {^\s+\S+} $line]} {
    incr count
  }
}
puts "unconstrained endpoints: $count"
if {$count != 0} {
  fail "$count endpoints are unconstrained in func"
}

if {$failures > 0} {
  puts "FLOW GATE FAIL $level: $failures findings"
  exit 1
}
puts "FLOW GATE PASS $level"
exit 0
