source /opt/signoff/sdc.tcl

set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# core clock
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition 0.25 -clock_path [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drivers and loads
# The timing views are written without drivers, so that the top's own cells drive the block's pins.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
# The top's first cell on an output stands within about 100 um of the pin, and the descriptor ready meets
# its port buffer in the column beside the pin.
set_load 0.03 $outputs
set_load 0.01 [get_ports desc_ready]

set outside [at_mean_arrival clk]
# Hold allows the top's registers to be clocked up to 0.3 ns away from the slice's.
set level_skew 0.3

# descriptors
# The parsers take 2.6 ns at the die's edge, and the port buffer column and the skew between the levels
# take another 0.5 ns.
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 3.1 $descriptor_inputs
set_input_delay {*}$outside -min [expr {-$level_skew}] $descriptor_inputs
set_output_delay {*}$outside -max 3.1 [get_ports desc_ready]
set_output_delay {*}$outside -min [expr {-$level_skew}] [get_ports desc_ready]

# spine outputs
# Every spine output leaves from a register. The slice keeps 2.0 ns, so that the hold delay that the -0.3 ns
# minimum needs at the fast corner fits beside the slow path, and the top takes the rest.
set spine_outputs [get_ports {res_* xreq_* breq_* brsp_* vreq_* ctl_*} -filter "direction == output"]
set_output_delay {*}$outside -max 4.4 $spine_outputs
set_output_delay {*}$outside -min [expr {-$level_skew}] $spine_outputs

# spine inputs
# Each input leaves the slice what the top's register, its wire to the far pin and the skew between the
# levels do not take: the output stage beside the slice, the crossbar and control at the band's level, and
# the VLAN answers from the east end of the SRAM rows.
set_input_delay {*}$outside -max 1.2 [get_ports res_ready]
set band_inputs [get_ports {slice_id* xreq_* xrsp_* breq_* vreq_* ctl_*} -filter "direction == input"]
set_input_delay {*}$outside -max 1.8 $band_inputs
set_input_delay {*}$outside -max 2.5 [get_ports vrsp_*]
set spine_inputs [get_ports {slice_id* res_* xreq_* xrsp_* breq_* vreq_* vrsp_* ctl_*} -filter "direction == input"]
set_input_delay {*}$outside -min [expr {-$level_skew}] $spine_inputs

# core reset
# The top's retiming flop and test bypass sit within about 1 mm of the pin.
set_input_delay {*}$outside -max 1.8 [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$level_skew}] [get_ports rst_n]

# test ports
# The tester takes a quarter of the period at the foot of the spine, and the top's wire from there to
# slice 3 takes up to 2.3 ns in and 2.5 ns out, through the memory test's AND.
set test_inputs [get_ports {scan_in[*] mbist_en}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$outside -max [expr {0.25 * $period + 2.3}] $test_inputs
set_input_delay {*}$outside -min [expr {-$level_skew}] $test_inputs
set_output_delay {*}$outside -max [expr {0.25 * $period + 2.5}] $test_outputs
set_output_delay {*}$outside -min [expr {-$level_skew}] $test_outputs
