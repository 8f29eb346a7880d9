create_clock -name clk -period 6.4 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# functional mode
# reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# the memory test controllers stay idle
set_case_analysis 0 [get_ports mbist_en]

source constraints/maduraite_fe.sdc
