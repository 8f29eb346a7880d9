# A mode's constraints as sign-off reads them, written out with every helper resolved, so that the hand-off
# SDC stands alone. All three corners are loaded with their parasitics, so that the register chosen as the
# reference of the port budgets lies near the mean clock arrival at each of them.
set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set ::clock_tree_built 1
source flow/$level.tcl

# libraries
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro $macro_masters {
    read_liberty -corner $corner $::env(BUILD_DIR)/lib/${macro}_[dict get $macro_corners $corner].lib
  }
  foreach block $block_masters {
    read_liberty -corner $corner $::env(BUILD_DIR)/$block/${block}_$corner.lib
  }
}

# netlist and parasitics
read_verilog $handoff/$level.v
link_design $level
foreach corner {slow typ fast} {
  read_spef -corner $corner $handoff/${level}_$corner.spef
}

read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp -digits 4 $handoff/${level}_$mode.sdc
