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

proc read_results {path} {
  if {![file readable $path]} {
    puts "FAIL missing result $path"
    exit 1
  }
  set file [open $path]
  set found {}
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      puts "FAIL unparsed line in $path: $line"
      exit 1
    }
    lassign $line prefix direction count setup hold
    dict set found "$prefix $direction" [list $count $setup $hold]
  }
  close $file
  if {[dict size $found] == 0} {
    puts "FAIL no port groups in $path"
    exit 1
  }
  return $found
}

set level [setting LEVEL]
set out [setting OUT_DIR]
set tolerance [setting TOLERANCE_NS]
# Asynchronous inputs are bounded inside the block by set_max_delay -ignore_clock_latency, which a model can
# only hold as a recovery arc that counts the clock tree, so their groups are listed and not compared.
set asynchronous {}
if {[info exists ::env(ASYNC_GROUPS)]} {
  set asynchronous $::env(ASYNC_GROUPS)
}

# A model that shows more slack than the block itself by over the tolerance is optimistic. Less slack is
# reported, since it costs the chip margin, but does not fail.
puts [format "%-8s %-8s %-7s %5s %9s %9s %7s %9s %9s %7s" corner group dir ports own_setup mdl_setup delta own_hold mdl_hold delta]
set largest 0.0
foreach corner [setting CORNERS] {
  set own [read_results $out/${level}_${corner}_own.txt]
  set model [read_results $out/${level}_${corner}_model.txt]
  foreach key [lsort [dict keys $own]] {
    lassign [dict get $own $key] count own_setup own_hold
    if {![dict exists $model $key]} {
      fail "$corner: group $key is missing from the model's timing"
      continue
    }
    lassign [dict get $model $key] model_count model_setup model_hold
    if {$model_count != $count} {
      fail "$corner: group $key has $count ports in the netlist and $model_count in the model"
    }
    if {[lindex $key 0] in $asynchronous} {
      puts [format "%-8s %-8s %-7s %5s %9s %9s %7s %9s %9s %7s  asynchronous, not compared" $corner {*}$key $count $own_setup $model_setup - $own_hold $model_hold -]
      continue
    }
    set deltas {}
    foreach side {setup hold} own_slack [list $own_setup $own_hold] model_slack [list $model_setup $model_hold] {
      if {$own_slack eq "none" && $model_slack eq "none"} {
        lappend deltas "-"
      } elseif {$own_slack eq "none" || $model_slack eq "none"} {
        fail "$corner: $key $side is timed on one side only (own $own_slack, model $model_slack)"
        lappend deltas "?"
      } else {
        set delta [expr {$model_slack - $own_slack}]
        lappend deltas [format %+.3f $delta]
        if {abs($delta) > abs($largest)} {
          set largest $delta
        }
        if {$delta > $tolerance} {
          fail "$corner: $key $side slack is [format %.3f $model_slack] ns in the model against [format %.3f $own_slack] ns in the block"
        }
      }
    }
    puts [format "%-8s %-8s %-7s %5s %9s %9s %7s %9s %9s %7s" $corner {*}$key $count $own_setup $model_setup [lindex $deltas 0] $own_hold $model_hold [lindex $deltas 1]]
  }
}
puts [format "largest difference of model against block: %+.3f ns (tolerance %.3f ns)" $largest $tolerance]

if {$failures > 0} {
  puts "HANDOFF TIMING FAIL"
  exit 1
}
puts "HANDOFF TIMING PASS"
