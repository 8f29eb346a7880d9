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
set_load 0.01 $outputs

set outside [at_mean_arrival clk]

# descriptors
# The pins lie on the die's west edge and are wired straight to the top's ports, so they keep the top's budget.
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 2.6 $descriptor_inputs
set_input_delay {*}$outside -min 0.0 $descriptor_inputs
set_output_delay {*}$outside -max 2.6 [get_ports desc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_ready]

# spine
# Every path between a slice register and the crossbar, output stage or control registers has one register
# at each end, so each side of the boundary takes half the period.
set spine_ports [get_ports {slice_id* res_* xreq_* xrsp_* breq_* brsp_* vreq_* vrsp_* ctl_*}]
set spine_inputs [get_ports $spine_ports -filter "direction == input"]
set spine_outputs [get_ports $spine_ports -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# core reset
# The top's retiming flop and test bypass sit beside the pin, so the slice's reset tree gets three quarters of the period.
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# test ports
# The top carries them from the south edge, where the tester takes a quarter of the period, so half is left here.
set test_inputs [get_ports {scan_in[*] mbist_en}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
