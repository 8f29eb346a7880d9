# a good change: the spare NAND takes n0 and a, and the inverter's input moves to its output
set patch_cells {
  spare_0_nand2_1_0 {A n0 B a Y eco_n0_and_a_n}
}
set patch_moves {u_logic_1/A eco_n0_and_a_n}
set patch_move_from {u_logic_1/A n0}
