create_clock -name clk -period 6.4 [get_ports clk]

# memory test
# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# the memory test controller drives the macros
set_case_analysis 1 [get_ports mbist_en]

source constraints/fe_slice.sdc
