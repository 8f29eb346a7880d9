# Antennas at the blocks' pins
# The layout tool's own check passes a net whose wire on a block pin's layer is long, because it takes the
# diode beside the pin as protecting the pin, where sign-off's checker gives a block pin no such credit (a
# crossbar answer into slice 3 at 290 against 200, record r32). The routed layout is therefore checked by
# the open checker too, and each block pin that it finds over the ratio gets a buffer of its own beside it,
# so that only a short wire reaches the pin.
proc block_antenna_pins {round} {
  set def $::build/route_antenna_$round.def
  set report $::build/route_antenna_$round.rpt
  write_def $def
  set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
  foreach macro $::macro_masters {
    lappend lefs $::platform/lef/$macro.lef
  }
  foreach block $::block_masters {
    lappend lefs $::env(BUILD_DIR)/$block/$block.lef
  }
  exec env LEFS=$lefs DEF=$def REPORT=$report openroad -no_init -no_splash -exit flow/antenna_check.tcl \
    > $::build/route_antenna_$round.log 2>@1
  set pins {}
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [expr {$master in $::block_masters ? "$inst/$term" : ""}]
    } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

set block [ord::get_db_block]
for {set round 0} {$round < 2} {incr round} {
  set pins [block_antenna_pins $round]
  puts "block pins over the antenna ratio: [llength $pins] [join $pins { }]"
  if {[llength $pins] == 0} break
  global_route -start_incremental
  set index 0
  foreach pin $pins {
    lassign [split $pin /] inst term
    set iterm [[$block findInst $inst] findITerm $term]
    set net [$iterm getNet]
    set name block_antenna_buffer_${round}_$index
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $block_antenna_buffer -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    foreach changed [list $net [$iterm getNet]] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    incr index
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer
}
if {[llength $pins] > 0} {
  error "block pins still over the antenna ratio: [join $pins { }]"
}
