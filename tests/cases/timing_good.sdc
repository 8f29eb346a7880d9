create_clock -name clk -period 6.4 [get_ports clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_delay 1.0 -clock clk [get_ports address*]
set_output_delay 1.0 -clock clk [get_ports result]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 1.5 -clock_path [all_clocks]
