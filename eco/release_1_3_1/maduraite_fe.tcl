# metal revision 1
# ID[0] is strapped from its tie-low cell to its tie-high cell beside it, so ID reads 0x4D46_0131. Its
# only load is the read multiplexer's gate _22213_.
#
#   _08471_  ID[0] of release 1.3, from u_revision.g_bit[0].u_low
#   _15032_  the open output of u_revision.g_bit[0].u_high
set patch_cells {}
set patch_moves {_22213_/B _15032_}
set patch_move_from {_22213_/B _08471_}
