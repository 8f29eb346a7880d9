set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set block_masters {fe_slice}

# cells left out
# Registers stay sg13g2_sdfrbpq_1 once swapped, and the wrapper alone instantiates the clock gate.
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_*
}

# floorplan
# The records of a VLAN word are interleaved, so the lane select stays beside the SRAM pins and at most about
# 180 nets cross the strip between the SRAM rows. With 16-bit lanes about 255 crossed it and 80 um was the
# narrowest strip that routed, so in proportion the strip needs 56.5 um. The crossbar switches each half
# of the die on its own side of the band and sends the requests between the halves over one link each way,
# so about 450 nets cross the spine beside slices 1 and 2: those of two slices, the answers that all four
# share, the two links and the test chains that run to the foot of the spine. Detailed routing has closed
# with up to 3.1 such nets a micron of spine, hence at least 150 um. The 3:2 die that holds the top's cells
# at 62 % gives both more than that. The outline is the specification's.
set aspect 1.5
set utilization 0.62
set max_die_area 7.0e6

# release 1.2's outline, which later releases keep with its pins
set die_width_um 3226.56
set core_margin_x 0.96
set macro_halo 4.0
set macro_gap 4.0
set min_strip 56.5
set spine_width 150.0
# The descriptor port buffers stand between the west edge and the slices, five to a row: the slices' keep-out
# (4 um), five sg13g2_buf_4 (19.2 um) and two antenna diodes (2.88 um) that routing adds at the slice pins.
set port_buffer_column 26.4

# pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
# The pins that the placer set in release 1.2 stay at its places (scripts/pin_list.py wrote the list from that
# release's final layout), since a placer run on a changed netlist moves them.
set pin_list flow/maduraite_fe_pins.txt

# scan
set scan_chains {clk {32 33 34 35 36 37 38 39 40 41 42} pclk {43}}
set max_chain_length 1000

# power grid
# TopMetal2 carries power alone and drops onto the slices' TopMetal1 straps.
set grid_pin_layers TopMetal2
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 12.0
set top_strap_width 10.0
set top_strap_pitch 60.0
set top_strap_spacing 6.0
set top_strap_offset 10.0
set sram_strap_width 2.0
# offset from the pin edge, pitch and count
set sram_edge_straps {2.0 12.0 3}
set sram_array_straps {52.0 24.0 3}

# parasitics
# The kit's extraction rules are nominal, and sign-off reads 1.12 times their capacitance at the slow corner
# and 0.88 times at the fast one, so estimates and extraction are scaled alike.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# placement
set place_density 0.66
# Repair had merged the constant loads into one tie cell each, and the tie-high net came to reach both reset
# synchronizers and six APB registers through about thirty repeaters and 850 um of wire (1.6 ns of slew at
# sign-off, where the flow's repair reported none). Every constant load gets a tie cell of its own beside it.
set tie_per_load 1
set port_buffer_master sg13g2_buf_4
set port_buffers_per_row 5
# The memory test start runs from the spine's foot to every controller, slices 2 and 3 farthest, and its
# functional mode holds it at 0, so layout frees it to time and buffer its wire as the slice's flow does.
set layout_free_ports {mbist_en}

# clock tree
# The trunk buffers stand at most clock_trunk_reach apart on doubled Metal4 and Metal5. Below the taps the
# builder makes leaves of at most eight sinks, the library's fanout limit. The band's trunk runs through the
# crowded strip between the VLAN rows, where runs of 1,600 um left 0.30 to 0.32 ns of slew at its buffers
# (run r18, limit 0.25 ns), and runs of 800 um still 0.26 ns, so the top's runs are at most 500 um.
set clock_gate_cells {sg13g2_slgcp_1}
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_reach 500
set clock_trunk_layers Metal4-Metal5
set clock_trunk_width {Metal4:Metal5 *2}
set clock_trunk_spacing {Metal4:Metal5 *2}
set clock_gate_span 400
# The top's gated registers lie in the band, the spine and at its foot, with wide gaps between. The slice's
# lie along its stripe and keep their equal shares: cut at gaps, its layout moved and its trunk's first
# buffer saw 0.272 ns of clock slew at slow (run r21).
set clock_gate_gap_cut 1
set clock_pin_offset 6.0
set sram_clock_advance 0.25
set cts_cluster_size 8
set cts_gated_root_cell sg13g2_buf_4
# buf_1 and buf_2 are left out: as balancing cells they drove whole leaves at 0.24 to 0.25 ns of slew
set cts_buffer_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_sink_slew 0.2
# Routing added up to 0.03 ns to the slew of the local trees' inner nets, so they are built to 0.2 ns.
set cts_sharpen_slew 0.2
set cts_max_skew 0.15
set cts_tap_delay_cell sg13g2_buf_16
set cts_tap_delay_limit 8
set cts_tap_tolerance 0.05
set cts_shared_delay_step 0.12
# A slice's latest clock-tree path holds its deliberately late registers and the late derate, so its other
# registers lie about a quarter of the way from its earliest to its latest path (1.75 ns between 1.60 and
# 2.05 ns at slow, routed).
set clock_view_share 0.25
set sram_hold_margin 0.1

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
# The spine is sized from its own track count, so the global router keeps back only 15% of each layer.
set routing_adjustment 0.15
# Long wires across the die end just over the kit's antenna ratios after detailed routing, so diodes go in
# on the global routes at 70% of them.
set antenna_margin 30
set block_antenna_buffer sg13g2_buf_2
# Where routed repair finds a net over the slew limit, it buffers it to a tenth under the limit, as the slice's
# does. Hold aims 50 ps up, as in the slice, because repair extracts with the slow corner's capacitance.
# Setup aims 0.15 ns up. With no margin, repair left a crossbar answer register (a scan flop of drive 1)
# driving 105 fF across the band, and the top read +0.044 ns at sign-off where release 1.3 had +0.186
# (record r35). The routed stage reads these paths up to 0.09 ns worse than sign-off (record r35).
set routed_repair_options {-setup_margin 0.15 -hold_margin 0.05 -design_args {-slew_margin 10}}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
