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
set corner [setting CORNER]
set handoff [setting HANDOFF_DIR]

foreach lib [setting LIBS] {
  read_liberty [readable $lib]
}
read_verilog [readable $handoff/$level.v]
link_design $level
read_spef [readable $handoff/${level}_$corner.spef]
read_sdc [readable $handoff/${level}_func.sdc]

# The activity is the workload run's toggle count on the final netlist, which the sign-off power check writes.
namespace eval ::so {}
source [readable [setting ACTIVITY]]

set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr pins
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr annotated
  }
}
set coverage [expr {100.0 * $annotated / max($pins, 1)}]

report_power -digits 5
set total [sta::design_power [sta::cmd_scene]]
lassign $total internal switching leakage sum
puts [format "power %s %s total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.4f annotated_pct %.1f" \
  $level $corner [expr {$sum * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $coverage]
if {$coverage < 95.0} {
  puts "FAIL only [format %.1f $coverage] % of the pins carry the workload's activity"
  exit 1
}
