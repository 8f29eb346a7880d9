# hairpin filter
# From release 1.3.1 the drop register loads drop | (da_hit & da_port == slice_id). Its D is today
# load ? drop : Q, the output of _28313_ (_12415_). The patch ORs in load & da_hit & (da_port == slice_id) at
# D itself, which gives the same next state, since load & da_hit implies load. The late term, load & da_hit,
# enters the last two gates only, and these stand in the group beside the register. The comparison stands in
# the group beside the buffers of da_port, whose bit 1 lies on the slice's worst paths, so that its wire
# grows least. Repair has put an inverter ahead of the slice number's bit-0 inverter, so _03200_ carries
# slice_id[0] and _03202_ carries ~slice_id[1]: the XOR and the XNOR both give inequality.
#
#   net9793  load & da_hit (buffer of _05993_)     net8189   da_port[0] (buffer of _05901_)
#   net8161  da_port[1] (buffer of _05934_)        _03200_   slice_id[0]     _03202_   ~slice_id[1]
#   _12415_  load ? drop : Q
set patch_cells {
  spare_14_xor2_1_7  {A net8189 B _03200_ X eco_da_port0_differs}
  spare_14_xnor2_1_8 {A net8161 B _03202_ Y eco_da_port1_differs}
  spare_14_nor2_1_1  {A eco_da_port0_differs B eco_da_port1_differs Y eco_da_port_source}
  spare_23_a21oi_1_4 {A1 net9793 A2 eco_da_port_source B1 _12415_ Y eco_drop_next_n}
  spare_23_inv_1_3   {A eco_drop_next_n Y eco_drop_next}
}
set patch_moves {{u_result.res_data[54]$_DFFE_PN0P_/D} eco_drop_next}
set patch_move_from {{u_result.res_data[54]$_DFFE_PN0P_/D} _12415_}
