source tests/cases/timing_good.sdc

# under the case's clock slews of 0.05 to 0.08 ns
set_max_transition -clock_path 0.05 [get_clocks clk]
