create_clock -name clk -period 6.4 [get_ports clk]

# functional mode
# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# the memory test controller stays idle
set_case_analysis 0 [get_ports mbist_en]

source constraints/fe_slice.sdc
