create_clock -name clk -period 6.4 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# memory test
# reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# the memory test controllers drive the macros
set_case_analysis 1 [get_ports mbist_en]

source constraints/maduraite_fe.sdc
