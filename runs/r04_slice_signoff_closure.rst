Slice layout against sign-off's timing
======================================

The first sign-off of ``fe_slice`` missed setup by 0.247 ns at slow, where the flow's own routed report had
+0.010 ns. The flow and sign-off differed in three ways. Sign-off reads the kit's nominal extraction rules
with their capacitance times 1.12 at the slow corner and 0.88 at the fast one, and the flow read them as
they are. The port budgets count from the register that ``at_mean_arrival`` picks when the constraints are
read, and the flow read them before any wire was estimated, so its reference register was clocked up to
0.16 ns earlier than sign-off's and every port path looked that much better. With the same rules, sign-off's
extraction also gives wires about four times the router's resistance (median over 13,000 nets of the
slice), which costs long nets up to 0.1 ns.

The flow now scales the capacitance of its estimates for each corner and writes a copy of the extraction
rules for each corner with the capacitance scaled. Repair after routing extracts every net exactly with the
slow copy, and the routed report reads each corner's own parasitics. The constraints are read again once
parasitics exist: after the clock tree, after global routing, before the routed repair and before the
report. Repair after routing aims at 0.15 ns of setup slack, which covers the reference register (chosen to
suit both corners at once) and the resistance, and may move the clocks of late registers.

Every switching port of the slice now has a buffer (``buffer_ports`` after global placement, 455 inputs and
270 outputs, kept through repair). ``mbist_en`` is left free of case analysis in layout, like the scan
enable, so its net from the east edge to the bank's synchronizer is buffered and timed. The memory test
mode no longer holds ``mbist_en`` at 1, which had hidden its synchronizer from the crossing search, and the
unread group bit ``breq_mac[40]`` is listed with its reason.

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Final layout
   * - setup at slow, func and mbist
     - -0.247 ns, 272 of 15,317 endpoints, TNS -14.35 ns
     - +0.023 ns, none missing
   * - hold, all modes and corners
     - +0.042 ns
     - +0.006 ns
   * - flow's own routed setup and hold at slow
     - +0.010 ns, +0.007 ns
     - +0.042 ns, +0.024 ns
   * - slew
     - 1.095 ns at ``rebuffer18560/A`` (limit 1.0)
     - 28 of 28 electrical items pass
   * - port buffers
     - 162 ports without a buffer
     - none (368 input and 206 output buffers)
   * - structure
     - ``breq_mac[40]`` unread
     - 7 of 7, the bit listed
   * - crossings
     - ``mbist_en`` matched no crossing
     - 6 of 6
   * - SRAM read-data capture, setup at slow
     - -0.24 ns (flow's own parasitics)
     - +1.321 ns at ``u_bank.capture_data[219]`` (margin 0.2)
   * - cell area, utilization of the rows
     - 744,751 um2, 74.9 %
     - 752,833 um2, 75.4 %

The final layout is of the RTL with the bank's new copy scheduling (7,376 registers), so its scan chains
hold 922 flops each. Clocks, sdc, constrained, placement, antenna and routing pass on it too, the scan
shift simulation passes through all eight chains, and check-floorplan passes at 62.6 % utilization after
scan insertion. The SRAM paths were measured on the slice alone with sign-off's parasitics: every path
into and out of the macros keeps the 0.2 ns setup margin at slow in every mode (into the macros 2.526 ns)
and meets hold at both corners (0.116 ns into the macros at fast).

Intermediate layouts, each measured by sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Change
     - Flow's routed setup (ns)
     - Sign-off setup (ns)
     - Endpoints missing
   * - capacitance scaled, port buffers
     - 0.000
     - -0.062 (recovery -0.064)
     - 24 (4)
   * - constraints read again behind the parasitics
     - -0.049
     - -0.050
     - 22
   * - routed repair at 0.05 ns with clock moves
     - 0.006
     - -0.037
     - 7
   * - routed repair at 0.15 ns, exact extraction
     - 0.125
     - -0.035
     - 1
   * - the LEF's resistance in the routed repair (new RTL)
     - -0.177
     - -0.159
     - 155
   * - as the run before, without the LEF's resistance (new RTL, final)
     - 0.042
     - 0.023
     - 0

The LEF's resistance brought the flow's figure within 0.02 ns of sign-off's, but repair could not close
against it and 155 endpoints were left, so that setting was not kept. The remaining gap between the flow
and sign-off (0.02 to 0.16 ns) is covered only by the repair's margin, and the final hold slack of
0.006 ns is thin.

Not run on this layout: the whole sign-off (bench, gate-level simulation, equivalence, DRC, LVS, grid, IR,
power), and flat timing with the top, which does not route yet. The project's flat-timing script, run on
the slice alone, reads the port paths about 0.3 ns worse than sign-off does (setup -0.314 ns, hold
-0.118 ns at ``res_data``), because its reference register for the port budgets is clocked later than
sign-off's, so it was used here for the SRAM paths only.
