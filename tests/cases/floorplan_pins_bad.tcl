set utilization 0.000444
set macro_halo 10.0
set max_chain_length 2
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_list tests/cases/floorplan_pins_bad.txt
