set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_masters {}

# cells left out
# Registers stay sg13g2_sdfrbpq_1 once swapped, and the wrapper alone instantiates the clock gate.
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_*
}

# floorplan
# The stripe holds 118 rows, with one row height free above and below for the rails' ends. Its width
# follows from the cell area at 63% utilization. At this height four stripes, a spine of 227 um and a band
# with an 87 um strip make a 3:2 die whose free rows hold the top's cells at 62%.
set core_rows 118
set core_margin_x 0.96
set utilization 0.63

# Release 1.2's width, which later releases keep so that the top's outline and pins stay the same. A
# change of logic then moves the utilization a little instead of the outline.
set die_width_um 2966.88
set macro_halo 4.0
set macro_gap 4.0

# pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
# Every pin stays at release 1.2's place (scripts/pin_list.py wrote the list from that release's final
# layout). The placer moved them on the netlist of the hairpin filter, and the top's descriptor pins,
# which stand level with the slices', moved with them.
set pin_list flow/fe_slice_pins.txt
# The abstract keeps the exact shapes within this distance of the edge, so the top lands on the pins.
set abstract_edge_detail 3.0

# scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set max_chain_length 1000

# power grid
set grid_pin_layers TopMetal1
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 12.0
set sram_strap_width 2.0
# offset from the pin edge, pitch and count
set sram_edge_straps {2.0 12.0 3}
set sram_array_straps {52.0 24.0 3}

# parasitics
# The kit's extraction rules are nominal, and sign-off reads 1.12 times their capacitance at the slow corner
# and 0.88 times at the fast one, so estimates and extraction are scaled alike.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# placement
set place_density 0.68
set port_buffer_cell sg13g2_buf_2
# an input buffer farther than this from its pin, before legalization, is not taken as the pin's own
set port_buffer_reach 10.0
# The memory test start runs from the east edge to the bank's controller, so layout times and buffers it
# like the scan enable.
set layout_free_ports {mbist_en}

# clock tree
# The trunk buffers stand at most clock_trunk_reach apart on doubled Metal4 and Metal5. Below the taps the
# builder makes leaves of at most eight sinks, the library's fanout limit.
set clock_gate_cells {sg13g2_slgcp_1}
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_reach 1600
set clock_trunk_layers Metal4-Metal5
set clock_gate_span 400
set clock_trunk_width {Metal4:Metal5 *2}
set clock_trunk_spacing {Metal4:Metal5 *2}
set sram_clock_advance 0.25
set cts_cluster_size 8
set cts_gated_root_cell sg13g2_buf_4
# buf_1 is left out: as a balancing cell it drove whole leaves at 0.24 ns of slew
set cts_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_sink_slew 0.2
set cts_max_skew 0.15
set cts_tap_delay_cell sg13g2_buf_16
set cts_tap_delay_limit 4
set cts_tap_tolerance 0.05
set input_skew_cells {sg13g2_buf_2 sg13g2_buf_2}
set input_skew_room 0.6
set sram_hold_margin 0.1

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set routing_adjustment 0.3
# Port budgets count from a reference register that suits both corners, which at the slow corner can be
# 0.12 ns off sign-off's, so repair aims that much further. Routed repair extracts with the slow corner's
# capacitance, which reads hold at the fast corner up to 70 ps better than sign-off, so hold aims 120 ps up.
set routed_repair_options {-setup_margin 0.15 -hold_margin 0.12 -all_gains -design_args {-slew_margin 10}}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
