source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]

# clocks
set_clock_uncertainty -setup 0.19 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
set_max_transition 0.25 -clock_path [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_load 0.01 [all_outputs]

# clock domain crossing
# The core and APB clocks meet only in the request/acknowledge handshake, whose data are held while the
# two-flop synchronizers settle. Each way is bounded to one core period and has no hold relation.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# bound into the core domain, as above
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# Both resets are asserted at any time and released through synchronizers, so they are bounded to one core
# period and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
# no hold relation for the asynchronous resets
set_false_path -hold -from [get_ports {rst_n presetn}]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]


# descriptors from the parsers
set descriptor_inputs [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core_outside -max 2.6 $descriptor_inputs
set_input_delay {*}$core_outside -min 0.0 $descriptor_inputs
set_output_delay {*}$core_outside -max 2.6 [get_ports desc*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc*_ready]

# results to the queue manager
set result_outputs [get_ports {res*_valid res*_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs
set_input_delay {*}$core_outside -max 4.2 [get_ports res*_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res*_ready]

# OAM neighbor
set oam_inputs [get_ports oam_* -filter "direction == input"]
set oam_outputs [get_ports oam_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 3.2 $oam_inputs
set_input_delay {*}$core_outside -min 0.0 $oam_inputs
set_output_delay {*}$core_outside -max 3.2 $oam_outputs
set_output_delay {*}$core_outside -min 0.0 $oam_outputs

# APB
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# test ports
# The tester takes a quarter of the period. Chain 43 runs on pclk, all others on clk.
set core_test_inputs [get_ports mbist_en]
set core_test_outputs [get_ports {mbist_done mbist_fail[*]}]
for {set chain 0} {$chain < 43} {incr chain} {
  lappend core_test_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports {scan_in[43]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[43]}]
set_output_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports {scan_out[43]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[43]}]
