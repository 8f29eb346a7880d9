create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# scan shift
# reset pins bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan muxes select the chain
set_case_analysis 1 [get_ports scan_en]

source constraints/maduraite_fe.sdc
