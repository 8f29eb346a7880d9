# The block's views for the top, one corner a session. The constraints leave out the drivers, so that the
# top's own cells drive the pins.
set corners [list $::env(CORNER)]
set timing_views 1
set ::clock_tree_built 1
set stage_input final.odb
source flow/load.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib

# The abstract's TopMetal1 holds only the supply straps, which are its pins, so its blanket obstruction
# on that layer is taken out and the top routes across the slices between the straps.
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef $build/$level.lef
  set file [open $build/$level.lef]
  set abstract [read $file]
  close $file
  set count [regsub {(\n\s*OBS\s*\n(?:(?!\n\s*END\s*\n).)*?)\n\s*LAYER TopMetal1 ;\s*\n(\s*RECT [^;]*;\s*\n)+} $abstract "\\1\n" abstract]
  if {$count != 1} {
    error "views: no TopMetal1 obstruction found in the abstract"
  }
  set file [open $build/$level.lef w]
  puts -nonewline $file $abstract
  close $file
}
