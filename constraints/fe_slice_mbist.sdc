create_clock -name clk -period 6.4 [get_ports clk]

# memory test
# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# The start level is left free, since it reaches only the controller's synchronizer, and held at 1 it would
# hide that crossing from the checks.

source constraints/fe_slice.sdc
