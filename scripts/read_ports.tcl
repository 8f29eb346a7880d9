proc read_ports {path top} {
  if {![file readable $path]} {
    puts "FAIL missing port list $path"
    exit 1
  }
  set file [open $path r]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)$} $line -> name]} {
      set inside [expr {$name eq $top}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$} $line -> direction msb lsb name]} {
      lappend ports [list $direction [expr {abs($msb - $lsb) + 1}] $name]
    } else {
      puts "FAIL unparsed line in $path: $line"
      exit 1
    }
  }
  close $file
  if {[llength $ports] == 0} {
    puts "FAIL no ports of $top in $path"
    exit 1
  }
  return $ports
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc declare {direction width name value} {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input"} {
    return "  logic $range$name = $value;"
  }
  return "  wire $range$name;"
}
