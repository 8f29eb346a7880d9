set utilization 0.000444
set macro_halo 10.0
set max_chain_length 1200
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
