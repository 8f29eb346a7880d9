create_clock -name clk -period 6.4 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# memory test
# reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# The start level is left free, since it reaches only the controllers' synchronizers, and held at 1 it would
# hide those crossings from the checks.

source constraints/maduraite_fe.sdc
