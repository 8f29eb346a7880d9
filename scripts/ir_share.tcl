package require json

set failures 0
set total 0.0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach name {IR_REPORTS IR_TOTAL_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
}

# each level's own drop, from its last whole sign-off run
foreach {level path share} $::env(IR_REPORTS) {
  if {![file readable $path]} {
    fail "$level: no sign-off report $path"
    continue
  }
  set file [open $path r]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report checks ir status]} {
    fail "$level: the report holds no ir check"
    continue
  }
  set status [dict get $report checks ir status]
  if {$status ni {pass fail}} {
    fail "$level: the ir check ended as $status"
    continue
  }
  if {[dict exists $report checks ir figures ir_drop_pct]} {
    set drop [dict get $report checks ir figures ir_drop_pct]
  } elseif {[dict exists $report figures ir_drop_pct]} {
    set drop [dict get $report figures ir_drop_pct]
  } else {
    fail "$level: the report gives no ir_drop_pct"
    continue
  }
  # a check's own figures carry the value with its record
  if {[llength $drop] > 1 && [dict exists $drop value]} {
    set drop [dict get $drop value]
  }
  if {![string is double -strict $drop]} {
    fail "$level: ir_drop_pct is '$drop'"
    continue
  }
  set total [expr {$total + $drop}]
  set line [format "%s: static drop %.3f%% of the supply, share %.2f%%" $level $drop $share]
  if {$drop > $share} {
    fail $line
  } else {
    puts "ok   $line"
  }
}

# the levels' drops add up along the path from the top's feed to a slice's cells
set line [format "levels together: %.3f%%, limit %.2f%%" $total $::env(IR_TOTAL_PCT)]
if {$total > $::env(IR_TOTAL_PCT)} {
  fail $line
} else {
  puts "ok   $line"
}
if {$failures > 0} {
  puts "ir-share: FAIL ($failures)"
  exit 1
}
puts "ir-share: PASS"
