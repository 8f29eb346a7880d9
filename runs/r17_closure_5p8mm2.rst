Both levels on the 5.81 mm2 outline
===================================

This run built both levels from the 16-entry RTL with everything that the closure work changed: the
slice's port budgets (record r14), the designed clock trees (record r12), the GDS merge and the Metal1
keep-out round the top's SRAMs (record r11), the descriptor port buffers in their column, the strip of
80 um (record r16) and the MEP SRAM lined up with its row's north edge. The whole sign-off runs were
``signoff run ... --record`` at commit 8a428fd (slice) and 59ae27c (top); the two differ only in the
pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r10 slice, r07 top, 7.46 mm2)
     - After
   * - die
     - 3,343.68 x 2,230.20 um, 7.46 mm2
     - 2,948.64 x 1,969.38 um, 5.81 mm2
   * - slice stripe, utilization at the floorplan
     - 3,069.60 x 461.16 um, 62.6 %
     - 2,612.64 x 408.24 um, 62.4 %
   * - top utilization at the floorplan
     - 43.8 %
     - 52.7 %
   * - cells after synthesis, slice / top
     - 23,753 / 20,212
     - 15,796 / 19,046
   * - slice setup / hold, sign-off
     - +0.023 / +0.006 ns
     - +0.101 / +0.035 ns
   * - top setup / hold, sign-off (slices by their views)
     - -0.175 ns / +0.061 ns
     - +0.054 / +0.079 ns
   * - slice clock latency at slow, skew
     - 2.85 ns, 0.53 ns
     - 1.85 ns, 0.36 ns
   * - top electrical
     - 16 slew misses, 565 ports without a buffer
     - pass
   * - top crossings, LVS, levels
     - fail
     - pass
   * - top DRC
     - 28 M1.e and 16,384 off-grid markers
     - 2 TM1.b markers at one spot
   * - top routing, antennas
     - pass
     - 1 router violation, 4 nets over the ratio
   * - slice verdict
     - SIGNOFF PASS (28 checks)
     - SIGNOFF PASS (28 checks)
   * - top verdict
     - FAIL, 25 checks pass
     - FAIL, 28 checks pass; drc fails, routing and antenna open

The slice needed three rounds after the first build on the new budgets. With the slice keeping 1.3 ns
of each output, the hold delay for the -0.3 ns minimum did not fit beside the slow path, and 146
outputs missed hold at fast by up to 0.083 ns. The slice now keeps 2.0 ns and the top 4.4 ns, more than
the 2.6 ns that its longest need takes. Routed repair extracts with the slow corner's capacitance and so
read fast-corner hold about 0.03 to 0.07 ns better than sign-off (27 input paths at -0.029 ns, then six
at -0.017 ns), so it now aims hold 0.12 ns up in the slice and 0.05 ns at the top. The first whole run of
the slice stopped in gate simulation, because the tree's trunk buffers and their nets shared names,
which a netlist reader refuses. The nets now take a suffix.

At the top, the first layout of this outline left one 0.35 pF net from the strip to the rows above the
MEP SRAM, which wires reached only round its ends (slew 1.27 ns at ``_20205_/A2``). Lined up with the
north edge of its row, the MEP SRAM leaves no such pocket, and the electrical check passes with the 985
port buffers.

What is open at the top is one place and four nets. The router leaves net1870 with a jog between two
TopMetal1 tracks over the VLAN 3 SRAM at (860.06, 929.88) um, which sign-off's DRC reads as two TM1.b
markers (space or notch, 1.64 um). Sign-off finds four nets over the antenna ratio of 200 (worst 349 on
Metal5 at ``u_slice0/vrsp_blocked[9]``), where the flow's own check after three rounds of diodes found
one. Both stand in signoff/pending.

Not run in this record: flat timing and the project's other checks (record r18 follows), and an ECO of
the routed top for the open spot and nets.
