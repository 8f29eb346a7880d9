# a bad change: the spare inverter drives the existing net n0, which the NAND of the logic drives already
set patch_cells {
  spare_0_inv_1_1 {A a Y n0}
}
set patch_moves {}
set patch_move_from {}
