# The edits of a metal-only change (eco/patch_edits.tcl) on a small block read from DEF, without routing.
# LEFS, DEF and PATCH come from the environment.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source eco/patch_edits.tcl
source $::env(PATCH)
set touched [patch_apply [ord::get_db_block] $patch_cells $patch_moves $patch_move_from]
puts "patch case: nets touched: [join [lsort [dict keys $touched]] { }]"
