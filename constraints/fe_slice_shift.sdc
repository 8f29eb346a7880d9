create_clock -name clk -period 40.0 [get_ports clk]

# scan shift
# scan muxes select the chain
set_case_analysis 1 [get_ports scan_en]

source constraints/fe_slice.sdc
