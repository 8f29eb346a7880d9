Maduraite-FE integration
========================

Maduraite-FE is delivered as a hard macro, ``maduraite_fe``, in IHP SG13G2 with
the PDK's standard cells and single-port SRAMs. It contains four placed copies of
the hardened partition ``fe_slice``, each with four 256x64 SRAMs, and five SRAMs
of its own (four 256x64 VLAN memories and one 64x64 MEP memory). The outline is
the one given in the abstract and in the generated tables below. Both levels
pass sign-off; the README names the release and lists what is open.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into
``build/LEVEL/handoff/``, for LEVEL ``maduraite_fe`` and, for reference,
``fe_slice``. Each view is written by the flow from a clean checkout, and
``manifest.txt`` in the same folder holds the SHA-256 sum of every file.

============================= =============================================================
File                          Content
============================= =============================================================
``LEVEL.gds``                 layout; the top's is merged with its slices and SRAMs
``LEVEL.lef``                 abstract: outline, signal and supply pins, obstructions
``LEVEL_slow.lib``            timing model at 1.08 V, 125 C (SRAMs at 125 C)
``LEVEL_typ.lib``             timing model at 1.2 V, 25 C
``LEVEL_fast.lib``            timing model at 1.32 V, -40 C (SRAMs at -55 C)
``LEVEL.v``                   final netlist, without filler cells
``LEVEL_power.v``             final netlist with supply connections, for LVS
``LEVEL_slow.spef`` and so on extracted parasitics at each of the three corners
``LEVEL_func.sdc`` and so on  constraints of the modes func, shift and mbist
============================= =============================================================

The parasitics of each corner are extracted with the kit's rules and the
capacitance factor that sign-off applies (1.12 at slow, 1.0 at typical, 0.88 at
fast). A net that shares its name with an instance, as the clock trunk's nets do,
carries the suffix ``_net`` in the hand-off netlists and SPEF, because a SPEF
reader takes such a net's node for a pin of the instance and drops it. The SDC of each mode is the committed constraint set as sign-off reads it,
written out after the layout has resolved it, so it needs no helper script. Its
port budgets name a reference register inside the block (``-reference_pin``),
which is valid with the netlist and the parasitics and must be removed where
the timing model stands for the block.

``make handoff-check`` reads the views back. It places each abstract in a die of
its own, checks its outline, pins, edges, supply straps and obstructions against
the netlist and the final DEF, and routes every pin to a port. It then times each
model against its own block at the three corners with the same constraints and
compares the worst slack of every port group. The run records r13, r21 and r31
give the results; r31 is that of release 1.2.

Timing models
~~~~~~~~~~~~~

Each corner is written in a session of its own, so every model carries its own
corner's clock-to-output and hold figures. The arcs count from the block's clock
pins and include the clock tree inside the block, whose insertion is tabled
below. The models hold no on-chip variation: the chip applies its 5% derate to
the model's arcs as to any cell. The worst slack of every port group then agrees
with the block's own timing within 0.01 ns at each corner (0.004 ns for the
slice and 0.009 ns for the top at release 1.2, record r31). The models
contain no port drivers, so the chip's own drivers, clock buffer included, drive
the pins. They are written in the functional mode with ``mbist_en`` freed, so
they keep the arcs of the memory test start, which that mode holds at 0.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
synchronizers inside the block, where sign-off bounds them to one core period
without a hold check. A model can hold this only as a recovery arc that counts
the clock tree, which shows up to 4.5 ns more slack at slow than the block
has. These two pins must therefore be timed by the SDC's bound of 6.4 ns, not by
the model's arcs.

The slices' timing models and the SRAMs' Liberty views of the PDK (slow, typical
and fast) stand inside the top's model. The slices' models carry no power, so the
top's power and IR figures taken with them are estimates; the slices' own figures
come from their own netlists.

Pins and edges
--------------

Every signal pin lies on the die's edge, on Metal2 to Metal5, with the groups
below. The table "Pins by edge" gives each port's layers and position range.

============================== ======== ==========================================
Group                          Edge     Notes
============================== ======== ==========================================
``desc0_*`` to ``desc3_*``     west     one group per port, port 0 to the south
``res0_*`` to ``res3_*``       east     one group per port, beside its slice
``oam_*``, ``apb_*``           north    east part of the edge
``clk``, ``pclk``, resets      north    east part of the edge
test and MBIST ports           south    east part of the edge
============================== ======== ==========================================

Clocks
------

======== ============================= ====================================== ======
Clock    Period                        Source                                 Edge
======== ============================= ====================================== ======
``clk``  6.4 ns in func and mbist,     the 10GbE 64-bit word clock            north
         40 ns in shift
``pclk`` 20 ns in func and mbist,      the APB clock, asynchronous to ``clk`` north
         40 ns in shift
======== ============================= ====================================== ======

Both clocks are constrained with a setup uncertainty of 0.19 ns, a hold
uncertainty of 0.05 ns and 5% on-chip variation. The two domains meet only in the
APB crossing, which uses two-flop synchronizers and a four-phase handshake, so no
timed path runs between them.

The port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The chip therefore clocks the registers that talk to the
block so that they see the clock about as late as the block's own registers, or
it times the ports through the models, whose arcs hold the insertion. The table
"Clock insertion" gives that arrival at each corner.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the macro, so they may be driven from any source. They must
be held low for the lengths below with both clocks running.

=========== ======== ================================== ==========================================
Reset       Domain   Minimum length                     Effect of this reset alone
=========== ======== ================================== ==========================================
``rst_n``   ``clk``  32 ``clk`` and 8 ``pclk`` cycles   Every ``clk`` register, pipeline and queue
                     (205 ns at the functional clocks)  is reset. ``descN_ready`` and
                                                        ``resN_valid`` stay low and OAM events are
                                                        ignored. STATUS.core_in_reset and
                                                        IRQ_STATUS.core_reset are set, and an APB
                                                        access to a ``clk`` register ends at once
                                                        with PSLVERR.
``presetn`` ``pclk`` 4 ``pclk`` cycles (80 ns)          The ``pclk`` registers are reset and the
                                                        access in progress is aborted. Its effect on
                                                        the core happens at most once, so software
                                                        repeats such an access where its effect is
                                                        needed. The core keeps forwarding.
=========== ======== ================================== ==========================================

After a core reset the macro clears its tables in 256 cycles. Software then loads
the tables and sets CTRL.fwd_enable before traffic is accepted. The interface
description gives the registers and the behavior of both resets together.

Modes
-----

======== ======================================= ==================================
Mode     Pins                                    Entry
======== ======================================= ==================================
func     ``test_mode`` 0, ``scan_en`` 0,         normal operation after reset
         ``mbist_en`` 0
shift    ``test_mode`` 1, ``scan_en`` 1          set the pins, then run both clocks
                                                 at 40 ns. ``test_mode`` holds the
                                                 internal resets released.
mbist    ``test_mode`` 0, ``scan_en`` 0,         raise ``mbist_en`` after reset and
         ``mbist_en`` 1                          wait for ``mbist_done``
======== ======================================= ==================================

Capture cycles in scan use ``scan_en`` 0 with ``test_mode`` 1. MBIST runs all
five controllers in parallel at the functional ``clk`` and tests all 21 macros in
5,126 cycles, counted from the first edge that samples ``mbist_en`` high to the
first that samples ``mbist_done`` high (5,128 when it is started during the
clear), within the specification's 6,000, on the final netlists of both levels. It is left through a core reset, which clears the tables again.

Port budgets
------------

The budgets below are those of the specification's interface targets, set in the
constraints of every mode. The drivers and loads follow the sign-off
configuration's port entries: an ``sg13g2_buf_4`` drives every input but the
clocks, an ``sg13g2_buf_8`` drives ``clk`` and ``pclk``, and every output drives
10 fF. Each minimum delay is 0 ns.

============================================ ======== ========================= =====================
Ports                                        Clock    Budget (maximum delay)    Reason
============================================ ======== ========================= =====================
``descN_valid``, ``descN_data``              ``clk``  input 2.6 ns              parsers abut the west
``descN_ready``                                       output 2.6 ns             edge
``resN_valid``, ``resN_data``                ``clk``  output 4.2 ns             the queue manager
``resN_ready``                                        input 4.2 ns              sits across the die
``oam_*``                                    ``clk``  3.2 ns in and out         OAM neighbor
``apb_*``                                    ``pclk`` 8 ns in and out           APB3
``mbist_*``, ``scan_in`` and ``scan_out``    ``clk``  a quarter of the period   tester
0 to 42                                               (1.6 ns, 10 ns in shift)
``scan_in[43]``, ``scan_out[43]``            ``pclk`` a quarter of the period   tester
                                                      (5 ns, 10 ns in shift)
``rst_n``, ``presetn``                       none     6.4 ns, no hold check     asynchronous
``test_mode``, ``scan_en``                   none     held by case analysis     static in each mode
============================================ ======== ========================= =====================

In shift mode the interface ports keep their functional budgets.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``, which also feed the
SRAM arrays. Its supply pins are the TopMetal2 straps tabled below, which run
across the die from the west to the east edge. The chip feeds each strap at both
ends, on the west and east edges. The macro's signals route up to TopMetal1, and
TopMetal2 carries only power. TopMetal2 lines of the chip beside the straps keep
5 um of space where either is wider than 5 um and they run together for more
than 50 um.

The specification's static drop limit of 3% per rail is shared between the
levels, because their drops add.

================ ====================== ============== =========================================
Level            Share, measured from   Share          Measured (sign-off)
================ ====================== ============== =========================================
``maduraite_fe`` strap ends             1.5%           0.120%, worst rail, estimate: the
                                                       slices by their models, which
                                                       carry no power (record r37)
``fe_slice``     its TopMetal1 pins     1.5%           0.080%, worst rail (record r37)
================ ====================== ============== =========================================

Keep-outs
---------

Inside the block no standard cell lies within one site (0.96 um) of the west and
east edges or within one row (3.78 um) of the south and north edges. The
abstract gives every shape exactly within 3 um of the edge and closes Metal1 to
TopMetal1 inside that band, so the chip keeps the kit's spacing to those shapes
and needs no further halo. Only pin connections enter the outline, and no chip
wire crosses the block below TopMetal2. On TopMetal2 the chip may run between the
straps, with the spacing given under Power.

Scan and BIST ports
-------------------

=============== === ===== ==========================================================
Port            Dir Width Function
=============== === ===== ==========================================================
``test_mode``   in  1     test mode, bypasses the internal resets
``scan_en``     in  1     scan shift enable, also the clock-gate test enable
``scan_in``     in  44    chain inputs
``scan_out``    out 44    chain outputs
``mbist_en``    in  1     starts March C- in all five controllers on its rise
``mbist_done``  out 1     every controller has finished
``mbist_fail``  out 5     bit k for slice k, bit 4 for the top, sticky until reset
=============== === ===== ==========================================================

The flops are mux-D scan flops. A chain holds at most 1,000 flops and never mixes
the clocks. Chains 0 to 31 run through the slices, eight to a slice, and the four
slices are copies of one layout. The tables "Scan chains" and "BIST ports" are
traced through the final netlists.

Releases
--------

Release 1.3 adds spare cells to both levels and a revision field to the ID
register, which reads 0x4D46_0130. Function, outline and the pins of both levels
are those of release 1.2: the top's floorplan sets each pin that its pin placer
would set from a list of release 1.2's places, and the pin table below is the one
that the same script writes from release 1.2's final layout. The spare cells
change the layouts of both levels, so chip integration takes their GDS, netlists,
SPEF, timing models and abstracts again. The abstracts keep the pins' places,
layers and the outline, and change only in the block's own wires that they show at
the pins and in the pins' antenna figures. A first build of release 1.3 (commit
19abb16, record r32) had moved 410 of the top's pins and is withdrawn; record r34
gives the release.

Release 1.3.1 is a metal-only change of release 1.3 at both levels (see
Metal-only changes). In the slice, a DA that hits an entry on its own source port
now gives a filtered result (rule 3 of the forwarding decision in the interface
description), and at the top ID reads 0x4D46_0131. Chip integration takes again
only the masks listed in record r34:

========== ========================================= ===============================
Level      Masks that change                          Masks held by the frozen check
========== ========================================= ===============================
fe_slice   Metal1 to Metal5, Via1 to Via4             TopVia1, TopMetal1, TopVia2,
                                                      TopMetal2
top        Metal1 to Metal3, Via1 and Via2            Via3 and every layer above it
die        Metal1 to Metal5, Via1 to Via4 (nine)      TopVia1 and every layer above it
========== ========================================= ===============================

The slice's change reaches Metal4 and Metal5 because the nets that it taps
already run there and are routed again whole.

Every other mask, the pins and the abstracts are those of release 1.3. The
hand-off views of both levels are written again from the patched databases, so
that chip timing and LVS use those of release 1.3.1.

Releases 1.3 and 1.3.1 are built from commit 69941aa. The design that follows
them carries release 1.3.1's function in its RTL and reads 0x4D46_0140 (minor
release 4, metal revision 0). It is the baseline of release 1.4 and not a
release: its layouts are built and signed off with release 1.2's outline and
pins, but chip integration takes nothing from it.

Metal-only changes
------------------

From release 1.3 a change of the function or of the revision number can be made
in the metal masks alone. Both levels carry groups of spare cells, spread over
their free area so that no logic cell is more than about 150 um from a group. A
group holds nine gates, two buffers, two scan flops with reset and four tie cells
of its own, to which every spare input is strapped, and its outputs are open. The
spares are on no scan chain, so a change leaves the chain lengths as they are,
and a spare flop taken into use is not covered by scan test. The specification
describes the groups and the rules by which they are spread.

The revision field, ID[7:0], has a tie-high and a tie-low cell for each bit. A
metal-only release raises ID[3:0] by moving the straps of its bits from one cell
of a pair to the other.

A change is made in the routed databases of the release that it changes, by a
scripted stage of the flow that is committed with it. It connects spare cells and
moves revision straps with wires on Metal1 to Metal5 and the vias between them.
The base layers, which hold every cell in its place, and the layers from TopVia1
up (TopVia1, TopMetal1, TopVia2 and TopMetal2) stay as they are. Chip integration
therefore takes new masks only for the metal and via layers that the change
touches, and the pins, the abstract and the supply straps stay those of the
release. Because the four slices are copies of one layout, a change of the slice
reaches all four in the top's GDS.

The patched layout is signed off like a release, with a sign-off configuration of
its own that keeps the same limits. Its equivalence checks prove the patched
netlist equal to the changed RTL. Its frozen check compares the patched layout
with the routed database of the release, and fails if a base layer, a pin or the
outline differs, or any shape from TopVia1 up.

The table of spare group positions is generated from the final layouts by
scripts/integration_tables.py.

Generated tables
----------------

.. generated tables begin

The tables below were generated by scripts/integration_tables.py from the hand-off netlists, the final DEF of ``maduraite_fe`` (die 3,226.56 x 2,154.60 um) and the clock insertion of ``make handoff-timing``. They are rewritten by ``make integration-tables``.

Pins by edge
~~~~~~~~~~~~

Positions run along the edge from the die's origin, in um, and give the first and last pin of each port.

===== =================== ==== ============== ======== ========
Edge  Port                Pins Layers         From     To
===== =================== ==== ============== ======== ========
west  ``desc0_data``      128  Metal3, Metal5 131.04   270.48
west  ``desc0_ready``     1    Metal5         132.72   132.72
west  ``desc0_valid``     1    Metal5         134.40   134.40
west  ``desc1_data``      128  Metal3, Metal5 584.64   724.08
west  ``desc1_ready``     1    Metal5         586.32   586.32
west  ``desc1_valid``     1    Metal5         588.00   588.00
west  ``desc2_data``      128  Metal3, Metal5 1,370.88 1,510.32
west  ``desc2_ready``     1    Metal5         1,372.56 1,372.56
west  ``desc2_valid``     1    Metal5         1,374.24 1,374.24
west  ``desc3_data``      128  Metal3, Metal5 1,824.48 1,963.92
west  ``desc3_ready``     1    Metal5         1,826.16 1,826.16
west  ``desc3_valid``     1    Metal5         1,827.84 1,827.84
north ``apb_irq``         1    Metal2         2,998.56 2,998.56
north ``apb_paddr``       12   Metal2, Metal4 2,998.56 3,083.04
north ``apb_prdata``      32   Metal2, Metal4 3,002.40 3,017.76
north ``apb_pready``      1    Metal4         3,017.76 3,017.76
north ``apb_pslverr``     1    Metal2         3,018.72 3,018.72
north ``apb_pwdata``      32   Metal2, Metal4 3,018.72 3,034.08
north ``apb_pwrite``      1    Metal4         3,034.08 3,034.08
north ``oam_ccm_mep``     6    Metal2, Metal4 3,035.04 3,060.00
north ``oam_ccm_valid``   1    Metal2         3,036.96 3,036.96
north ``oam_flush_ports`` 4    Metal2, Metal4 3,036.96 3,038.88
north ``oam_flush_valid`` 1    Metal4         3,038.88 3,038.88
north ``oam_raps_inst``   4    Metal2, Metal4 3,039.84 3,040.80
north ``oam_raps_port``   2    Metal2, Metal4 3,041.76 3,041.76
north ``oam_raps_ready``  1    Metal2         3,042.72 3,042.72
north ``oam_raps_valid``  1    Metal4         3,042.72 3,042.72
north ``pclk``            1    Metal2         3,043.68 3,043.68
north ``presetn``         1    Metal4         3,043.68 3,043.68
north ``rst_n``           1    Metal2         3,044.64 3,044.64
north ``clk``             1    Metal2         3,052.32 3,052.32
north ``apb_penable``     1    Metal2         3,075.36 3,075.36
north ``apb_psel``        1    Metal2         3,076.32 3,076.32
east  ``res0_data``       64   Metal3, Metal5 90.30    178.50
east  ``res0_valid``      1    Metal3         108.78   108.78
east  ``res0_ready``      1    Metal3         110.46   110.46
east  ``res1_data``       64   Metal3, Metal5 611.10   733.74
east  ``res1_ready``      1    Metal3         665.70   665.70
east  ``res1_valid``      1    Metal5         665.70   665.70
east  ``res2_data``       64   Metal3, Metal5 1,353.66 1,490.58
east  ``res2_valid``      1    Metal5         1,437.66 1,437.66
east  ``res2_ready``      1    Metal5         1,438.50 1,438.50
east  ``res3_valid``      1    Metal3         1,972.74 1,972.74
east  ``res3_ready``      1    Metal5         1,975.26 1,975.26
east  ``res3_data``       64   Metal3, Metal5 1,979.46 2,083.62
south ``mbist_done``      1    Metal2         2,998.56 2,998.56
south ``mbist_en``        1    Metal4         2,998.56 2,998.56
south ``mbist_fail``      5    Metal2, Metal4 2,999.52 3,039.84
south ``scan_in``         44   Metal2, Metal4 2,999.52 3,223.20
south ``scan_out``        44   Metal2, Metal4 3,015.84 3,065.76
south ``test_mode``       1    Metal4         3,031.20 3,031.20
south ``scan_en``         1    Metal2         3,052.32 3,052.32
===== =================== ==== ============== ======== ========

Clock insertion
~~~~~~~~~~~~~~~

Insertion is the clock arrival from the block's clock pin, driven by the constraints' driving cell, as the mean with the least and largest value, in ns. The slices' registers add the slice's own insertion to the arrival at its clock pin.

======== ================= ====== =================== =================== ===================
Clock    Sinks             Count  Slow                Typical             Fast
======== ================= ====== =================== =================== ===================
``clk``  top's registers   8,017  2.92 (2.73 to 3.33) 1.86 (1.73 to 2.12) 1.28 (1.19 to 1.46)
``clk``  slice clock pins  4      1.07 (1.07 to 1.08) 0.69 (0.69 to 0.70) 0.48 (0.48 to 0.49)
``clk``  slices' registers 27,048 2.86 (2.72 to 3.15) 1.84 (1.76 to 2.02) 1.27 (1.22 to 1.39)
``pclk`` top's registers   101    0.91 (0.91 to 0.91) 0.60 (0.60 to 0.60) 0.43 (0.42 to 0.43)
======== ================= ====== =================== =================== ===================

Supply straps
~~~~~~~~~~~~~

Each strap runs from the west to the east edge and is fed at both ends. Sizes are in um, positions give the lower edge of the first strap and the upper edge of the last.

======= ========= ====== ===== ===== ===== ========
Net     Layer     Straps Width Pitch First Last
======= ========= ====== ===== ===== ===== ========
``VDD`` TopMetal2 36     10    60    24.78 2,134.78
``VSS`` TopMetal2 36     10    60    8.78  2,118.78
======= ========= ====== ===== ===== ===== ========

Scan chains
~~~~~~~~~~~

=============== ================ ======== ===== ======= ================ =====================
scan_in         scan_out         Clock    Flops Lockups Level            Where
=============== ================ ======== ===== ======= ================ =====================
``scan_in[0]``  ``scan_out[0]``  ``clk``  844   0       ``fe_slice``     ``u_slice0``, chain 0
``scan_in[1]``  ``scan_out[1]``  ``clk``  845   0       ``fe_slice``     ``u_slice0``, chain 1
``scan_in[2]``  ``scan_out[2]``  ``clk``  845   0       ``fe_slice``     ``u_slice0``, chain 2
``scan_in[3]``  ``scan_out[3]``  ``clk``  845   0       ``fe_slice``     ``u_slice0``, chain 3
``scan_in[4]``  ``scan_out[4]``  ``clk``  844   0       ``fe_slice``     ``u_slice0``, chain 4
``scan_in[5]``  ``scan_out[5]``  ``clk``  845   0       ``fe_slice``     ``u_slice0``, chain 5
``scan_in[6]``  ``scan_out[6]``  ``clk``  845   0       ``fe_slice``     ``u_slice0``, chain 6
``scan_in[7]``  ``scan_out[7]``  ``clk``  845   0       ``fe_slice``     ``u_slice0``, chain 7
``scan_in[8]``  ``scan_out[8]``  ``clk``  844   0       ``fe_slice``     ``u_slice1``, chain 0
``scan_in[9]``  ``scan_out[9]``  ``clk``  845   0       ``fe_slice``     ``u_slice1``, chain 1
``scan_in[10]`` ``scan_out[10]`` ``clk``  845   0       ``fe_slice``     ``u_slice1``, chain 2
``scan_in[11]`` ``scan_out[11]`` ``clk``  845   0       ``fe_slice``     ``u_slice1``, chain 3
``scan_in[12]`` ``scan_out[12]`` ``clk``  844   0       ``fe_slice``     ``u_slice1``, chain 4
``scan_in[13]`` ``scan_out[13]`` ``clk``  845   0       ``fe_slice``     ``u_slice1``, chain 5
``scan_in[14]`` ``scan_out[14]`` ``clk``  845   0       ``fe_slice``     ``u_slice1``, chain 6
``scan_in[15]`` ``scan_out[15]`` ``clk``  845   0       ``fe_slice``     ``u_slice1``, chain 7
``scan_in[16]`` ``scan_out[16]`` ``clk``  844   0       ``fe_slice``     ``u_slice2``, chain 0
``scan_in[17]`` ``scan_out[17]`` ``clk``  845   0       ``fe_slice``     ``u_slice2``, chain 1
``scan_in[18]`` ``scan_out[18]`` ``clk``  845   0       ``fe_slice``     ``u_slice2``, chain 2
``scan_in[19]`` ``scan_out[19]`` ``clk``  845   0       ``fe_slice``     ``u_slice2``, chain 3
``scan_in[20]`` ``scan_out[20]`` ``clk``  844   0       ``fe_slice``     ``u_slice2``, chain 4
``scan_in[21]`` ``scan_out[21]`` ``clk``  845   0       ``fe_slice``     ``u_slice2``, chain 5
``scan_in[22]`` ``scan_out[22]`` ``clk``  845   0       ``fe_slice``     ``u_slice2``, chain 6
``scan_in[23]`` ``scan_out[23]`` ``clk``  845   0       ``fe_slice``     ``u_slice2``, chain 7
``scan_in[24]`` ``scan_out[24]`` ``clk``  844   0       ``fe_slice``     ``u_slice3``, chain 0
``scan_in[25]`` ``scan_out[25]`` ``clk``  845   0       ``fe_slice``     ``u_slice3``, chain 1
``scan_in[26]`` ``scan_out[26]`` ``clk``  845   0       ``fe_slice``     ``u_slice3``, chain 2
``scan_in[27]`` ``scan_out[27]`` ``clk``  845   0       ``fe_slice``     ``u_slice3``, chain 3
``scan_in[28]`` ``scan_out[28]`` ``clk``  844   0       ``fe_slice``     ``u_slice3``, chain 4
``scan_in[29]`` ``scan_out[29]`` ``clk``  845   0       ``fe_slice``     ``u_slice3``, chain 5
``scan_in[30]`` ``scan_out[30]`` ``clk``  845   0       ``fe_slice``     ``u_slice3``, chain 6
``scan_in[31]`` ``scan_out[31]`` ``clk``  845   0       ``fe_slice``     ``u_slice3``, chain 7
``scan_in[32]`` ``scan_out[32]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[33]`` ``scan_out[33]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[34]`` ``scan_out[34]`` ``clk``  729   0       ``maduraite_fe`` top
``scan_in[35]`` ``scan_out[35]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[36]`` ``scan_out[36]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[37]`` ``scan_out[37]`` ``clk``  729   0       ``maduraite_fe`` top
``scan_in[38]`` ``scan_out[38]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[39]`` ``scan_out[39]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[40]`` ``scan_out[40]`` ``clk``  729   0       ``maduraite_fe`` top
``scan_in[41]`` ``scan_out[41]`` ``clk``  728   0       ``maduraite_fe`` top
``scan_in[42]`` ``scan_out[42]`` ``clk``  729   0       ``maduraite_fe`` top
``scan_in[43]`` ``scan_out[43]`` ``pclk`` 101   0       ``maduraite_fe`` top
=============== ================ ======== ===== ======= ================ =====================

BIST ports
~~~~~~~~~~

================= ====== ================ =========================================================================
Port              Dir    Level            Connects to
================= ====== ================ =========================================================================
``mbist_done``    output ``maduraite_fe`` register on clk
``mbist_en``      input  ``maduraite_fe`` 1 register on clk; pin mbist_en of u_slice0, u_slice1, u_slice2, u_slice3
``mbist_fail[4]`` output ``maduraite_fe`` register on clk
``mbist_fail[3]`` output ``maduraite_fe`` register on clk
``mbist_fail[2]`` output ``maduraite_fe`` register on clk
``mbist_fail[1]`` output ``maduraite_fe`` register on clk
``mbist_fail[0]`` output ``maduraite_fe`` register on clk
``mbist_done``    output ``fe_slice``     register on clk
``mbist_en``      input  ``fe_slice``     1 register on clk
``mbist_fail``    output ``fe_slice``     register on clk
================= ====== ================ =========================================================================

Spare groups
~~~~~~~~~~~~

Each group holds the 17 cells of the specification's spare group and stands at the given centre, in um from the level's origin. A slice's groups repeat in each of its four places.

============ ===== =========== ====== ====== =====
Level        Group Region      X      Y      Cells
============ ===== =========== ====== ====== =====
fe_slice     0     bank band   92.2   225.4  17
fe_slice     1     bank band   292.2  222.2  17
fe_slice     2     bank band   488.4  224.5  17
fe_slice     3     bank band   686.7  224.7  17
fe_slice     4     bank band   876.2  224.0  17
fe_slice     5     bank band   1083.2 223.4  17
fe_slice     6     bank band   1278.9 225.4  17
fe_slice     7     bank band   1473.3 224.0  17
fe_slice     8     east region 1660.6 112.4  17
fe_slice     9     east region 1834.2 115.7  17
fe_slice     10    east region 2005.2 114.2  17
fe_slice     11    east region 2190.2 112.2  17
fe_slice     12    east region 2351.2 114.0  17
fe_slice     13    east region 2525.7 114.2  17
fe_slice     14    east region 2696.9 112.4  17
fe_slice     15    east region 2873.8 113.1  17
fe_slice     16    east region 1661.8 335.9  17
fe_slice     17    east region 1833.1 337.0  17
fe_slice     18    east region 2005.0 337.6  17
fe_slice     19    east region 2179.6 336.1  17
fe_slice     20    east region 2350.9 338.1  17
fe_slice     21    east region 2535.7 337.2  17
fe_slice     22    east region 2698.6 337.9  17
fe_slice     23    east region 2871.7 336.5  17
maduraite_fe 0     port column 9.4    113.1  17
maduraite_fe 1     port column 10.8   341.2  17
maduraite_fe 2     port column 9.6    567.6  17
maduraite_fe 3     port column 9.4    792.8  17
maduraite_fe 4     port column 9.6    1353.8 17
maduraite_fe 5     port column 9.9    1582.4 17
maduraite_fe 6     port column 9.7    1807.4 17
maduraite_fe 7     port column 10.2   2034.4 17
maduraite_fe 8     strip       124.4  1075.9 17
maduraite_fe 9     strip       388.8  1075.6 17
maduraite_fe 10    strip       652.5  1075.6 17
maduraite_fe 11    strip       914.9  1073.0 17
maduraite_fe 12    strip       1178.8 1073.2 17
maduraite_fe 13    strip       1440.3 1073.4 17
maduraite_fe 14    strip       1636.1 1040.1 17
maduraite_fe 15    strip       1768.3 1041.6 17
maduraite_fe 16    strip       1900.5 1041.4 17
maduraite_fe 17    strip       2032.3 1039.2 17
maduraite_fe 18    strip       2163.7 1039.2 17
maduraite_fe 19    strip       2294.5 1039.4 17
maduraite_fe 20    band        2466.8 993.6  17
maduraite_fe 21    band        2675.2 994.0  17
maduraite_fe 22    band        2883.1 994.7  17
maduraite_fe 23    band        2461.2 1156.6 17
maduraite_fe 24    band        2675.9 1153.0 17
maduraite_fe 25    band        2896.2 1157.2 17
maduraite_fe 26    spine       3107.7 89.9   17
maduraite_fe 27    spine       3109.9 268.5  17
maduraite_fe 28    spine       3106.2 448.8  17
maduraite_fe 29    spine       3102.2 630.7  17
maduraite_fe 30    spine       3102.9 808.1  17
maduraite_fe 31    spine       3105.9 986.7  17
maduraite_fe 32    spine       3106.6 1164.6 17
maduraite_fe 33    spine       3102.5 1344.2 17
maduraite_fe 34    spine       3104.1 1520.6 17
maduraite_fe 35    spine       3101.5 1702.0 17
maduraite_fe 36    spine       3104.4 1878.3 17
maduraite_fe 37    spine       3112.2 2056.4 17
============ ===== =========== ====== ====== =====

.. generated tables end
