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
compares the worst slack of every port group. The run records r13 and r21 give
the results.

Timing models
~~~~~~~~~~~~~

Each corner is written in a session of its own, so every model carries its own
corner's clock-to-output and hold figures. The arcs count from the block's clock
pins and include the clock tree inside the block, whose insertion is tabled
below. The models hold no on-chip variation: the chip applies its 5% derate to
the model's arcs as to any cell. The worst slack of every port group then agrees
with the block's own timing within 0.01 ns at each corner (0.004 ns for the
slice and 0.008 ns for the top, record r21). The models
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
                                                        the core happens exactly once, and the core
                                                        keeps forwarding.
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
five controllers in parallel at the functional ``clk`` and takes 5,126 cycles for
all 21 macros, within the specification's 6,000, on the final netlists of both
levels. It is left through a core reset, which clears the tables again.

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
``maduraite_fe`` strap ends             1.5%           0.118% (VDD), 0.124% (VSS), estimate:
                                                       the slices by their models, which
                                                       carry no power (record r21)
``fe_slice``     its TopMetal1 pins     1.5%           0.080% (VDD), 0.058% (VSS)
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

Generated tables
----------------

.. generated tables begin

The tables below were generated by scripts/integration_tables.py from the hand-off netlists, the final DEF of ``maduraite_fe`` (die 2,991.36 x 1,995.84 um) and the clock insertion of ``make handoff-timing``. They are rewritten by ``make integration-tables``.

Pins by edge
~~~~~~~~~~~~

Positions run along the edge from the die's origin, in um, and give the first and last pin of each port.

===== =================== ==== ============== ======== ========
Edge  Port                Pins Layers         From     To
===== =================== ==== ============== ======== ========
west  ``desc0_data``      128  Metal3, Metal5 131.04   296.52
west  ``desc0_ready``     1    Metal3         162.96   162.96
west  ``desc0_valid``     1    Metal3         184.80   184.80
west  ``desc1_data``      128  Metal3, Metal5 550.62   716.10
west  ``desc1_ready``     1    Metal3         582.54   582.54
west  ``desc1_valid``     1    Metal3         604.38   604.38
west  ``desc2_data``      128  Metal3, Metal5 1,280.16 1,445.64
west  ``desc2_ready``     1    Metal3         1,312.08 1,312.08
west  ``desc2_valid``     1    Metal3         1,333.92 1,333.92
west  ``desc3_data``      128  Metal3, Metal5 1,699.74 1,865.22
west  ``desc3_ready``     1    Metal3         1,731.66 1,731.66
west  ``desc3_valid``     1    Metal3         1,753.50 1,753.50
north ``oam_ccm_mep``     6    Metal2, Metal4 2,752.80 2,754.72
north ``oam_flush_ports`` 4    Metal2, Metal4 2,755.68 2,756.64
north ``oam_raps_inst``   4    Metal2, Metal4 2,757.60 2,758.56
north ``oam_raps_port``   2    Metal2, Metal4 2,759.52 2,759.52
north ``oam_raps_ready``  1    Metal2         2,760.48 2,760.48
north ``oam_raps_valid``  1    Metal4         2,760.48 2,760.48
north ``clk``             1    Metal2         2,761.44 2,761.44
north ``apb_prdata``      32   Metal2, Metal4 2,762.40 2,810.40
north ``apb_pwdata``      32   Metal2, Metal4 2,770.08 2,818.08
north ``pclk``            1    Metal2         2,789.28 2,789.28
north ``apb_pwrite``      1    Metal2         2,805.60 2,805.60
north ``apb_paddr``       12   Metal2, Metal4 2,808.48 2,829.60
north ``rst_n``           1    Metal2         2,812.32 2,812.32
north ``presetn``         1    Metal4         2,818.08 2,818.08
north ``apb_pslverr``     1    Metal2         2,820.00 2,820.00
north ``apb_pready``      1    Metal4         2,824.80 2,824.80
north ``apb_irq``         1    Metal4         2,832.48 2,832.48
north ``apb_penable``     1    Metal2         2,833.44 2,833.44
north ``apb_psel``        1    Metal2         2,834.40 2,834.40
north ``oam_flush_valid`` 1    Metal2         2,835.36 2,835.36
north ``oam_ccm_valid``   1    Metal2         2,836.32 2,836.32
east  ``res0_data``       64   Metal3, Metal5 139.02   259.14
east  ``res0_valid``      1    Metal5         213.78   213.78
east  ``res0_ready``      1    Metal3         214.62   214.62
east  ``res1_data``       64   Metal3, Metal5 514.50   763.14
east  ``res1_valid``      1    Metal3         690.90   690.90
east  ``res1_ready``      1    Metal3         691.74   691.74
east  ``res2_data``       64   Metal3, Metal5 1,425.90 1,572.06
east  ``res2_ready``      1    Metal3         1,493.10 1,493.10
east  ``res2_valid``      1    Metal3         1,493.94 1,493.94
east  ``res3_data``       64   Metal3, Metal5 1,798.86 1,903.86
east  ``res3_ready``      1    Metal3         1,841.70 1,841.70
east  ``res3_valid``      1    Metal3         1,842.54 1,842.54
south ``mbist_en``        1    Metal4         2,752.80 2,752.80
south ``mbist_fail``      5    Metal2, Metal4 2,752.80 2,797.92
south ``scan_in``         44   Metal2, Metal4 2,753.76 2,988.00
south ``scan_out``        44   Metal2, Metal4 2,763.36 2,820.00
south ``mbist_done``      1    Metal2         2,784.48 2,784.48
south ``test_mode``       1    Metal2         2,785.44 2,785.44
south ``scan_en``         1    Metal2         2,788.32 2,788.32
===== =================== ==== ============== ======== ========

Clock insertion
~~~~~~~~~~~~~~~

Insertion is the clock arrival from the block's clock pin, driven by the constraints' driving cell, as the mean with the least and largest value, in ns. The slices' registers add the slice's own insertion to the arrival at its clock pin.

======== ================= ====== =================== =================== ===================
Clock    Sinks             Count  Slow                Typical             Fast
======== ================= ====== =================== =================== ===================
``clk``  top's registers   6,717  2.70 (2.56 to 3.03) 1.68 (1.59 to 1.88) 1.12 (1.06 to 1.26)
``clk``  slice clock pins  4      0.89 (0.88 to 0.89) 0.55 (0.55 to 0.55) 0.36 (0.36 to 0.37)
``clk``  slices' registers 21,144 2.70 (2.55 to 2.99) 1.69 (1.59 to 1.86) 1.12 (1.06 to 1.24)
``pclk`` top's registers   101    0.49 (0.49 to 0.49) 0.31 (0.31 to 0.31) 0.21 (0.21 to 0.21)
======== ================= ====== =================== =================== ===================

Supply straps
~~~~~~~~~~~~~

Each strap runs from the west to the east edge and is fed at both ends. Sizes are in um, positions give the lower edge of the first strap and the upper edge of the last.

======= ========= ====== ===== ===== ===== ========
Net     Layer     Straps Width Pitch First Last
======= ========= ====== ===== ===== ===== ========
``VDD`` TopMetal2 33     10    60    24.78 1,954.78
``VSS`` TopMetal2 33     10    60    8.78  1,938.78
======= ========= ====== ===== ===== ===== ========

Scan chains
~~~~~~~~~~~

=============== ================ ======== ===== ======= ================ =====================
scan_in         scan_out         Clock    Flops Lockups Level            Where
=============== ================ ======== ===== ======= ================ =====================
``scan_in[0]``  ``scan_out[0]``  ``clk``  660   0       ``fe_slice``     ``u_slice0``, chain 0
``scan_in[1]``  ``scan_out[1]``  ``clk``  660   0       ``fe_slice``     ``u_slice0``, chain 1
``scan_in[2]``  ``scan_out[2]``  ``clk``  660   0       ``fe_slice``     ``u_slice0``, chain 2
``scan_in[3]``  ``scan_out[3]``  ``clk``  661   0       ``fe_slice``     ``u_slice0``, chain 3
``scan_in[4]``  ``scan_out[4]``  ``clk``  660   0       ``fe_slice``     ``u_slice0``, chain 4
``scan_in[5]``  ``scan_out[5]``  ``clk``  660   0       ``fe_slice``     ``u_slice0``, chain 5
``scan_in[6]``  ``scan_out[6]``  ``clk``  660   0       ``fe_slice``     ``u_slice0``, chain 6
``scan_in[7]``  ``scan_out[7]``  ``clk``  661   0       ``fe_slice``     ``u_slice0``, chain 7
``scan_in[8]``  ``scan_out[8]``  ``clk``  660   0       ``fe_slice``     ``u_slice1``, chain 0
``scan_in[9]``  ``scan_out[9]``  ``clk``  660   0       ``fe_slice``     ``u_slice1``, chain 1
``scan_in[10]`` ``scan_out[10]`` ``clk``  660   0       ``fe_slice``     ``u_slice1``, chain 2
``scan_in[11]`` ``scan_out[11]`` ``clk``  661   0       ``fe_slice``     ``u_slice1``, chain 3
``scan_in[12]`` ``scan_out[12]`` ``clk``  660   0       ``fe_slice``     ``u_slice1``, chain 4
``scan_in[13]`` ``scan_out[13]`` ``clk``  660   0       ``fe_slice``     ``u_slice1``, chain 5
``scan_in[14]`` ``scan_out[14]`` ``clk``  660   0       ``fe_slice``     ``u_slice1``, chain 6
``scan_in[15]`` ``scan_out[15]`` ``clk``  661   0       ``fe_slice``     ``u_slice1``, chain 7
``scan_in[16]`` ``scan_out[16]`` ``clk``  660   0       ``fe_slice``     ``u_slice2``, chain 0
``scan_in[17]`` ``scan_out[17]`` ``clk``  660   0       ``fe_slice``     ``u_slice2``, chain 1
``scan_in[18]`` ``scan_out[18]`` ``clk``  660   0       ``fe_slice``     ``u_slice2``, chain 2
``scan_in[19]`` ``scan_out[19]`` ``clk``  661   0       ``fe_slice``     ``u_slice2``, chain 3
``scan_in[20]`` ``scan_out[20]`` ``clk``  660   0       ``fe_slice``     ``u_slice2``, chain 4
``scan_in[21]`` ``scan_out[21]`` ``clk``  660   0       ``fe_slice``     ``u_slice2``, chain 5
``scan_in[22]`` ``scan_out[22]`` ``clk``  660   0       ``fe_slice``     ``u_slice2``, chain 6
``scan_in[23]`` ``scan_out[23]`` ``clk``  661   0       ``fe_slice``     ``u_slice2``, chain 7
``scan_in[24]`` ``scan_out[24]`` ``clk``  660   0       ``fe_slice``     ``u_slice3``, chain 0
``scan_in[25]`` ``scan_out[25]`` ``clk``  660   0       ``fe_slice``     ``u_slice3``, chain 1
``scan_in[26]`` ``scan_out[26]`` ``clk``  660   0       ``fe_slice``     ``u_slice3``, chain 2
``scan_in[27]`` ``scan_out[27]`` ``clk``  661   0       ``fe_slice``     ``u_slice3``, chain 3
``scan_in[28]`` ``scan_out[28]`` ``clk``  660   0       ``fe_slice``     ``u_slice3``, chain 4
``scan_in[29]`` ``scan_out[29]`` ``clk``  660   0       ``fe_slice``     ``u_slice3``, chain 5
``scan_in[30]`` ``scan_out[30]`` ``clk``  660   0       ``fe_slice``     ``u_slice3``, chain 6
``scan_in[31]`` ``scan_out[31]`` ``clk``  661   0       ``fe_slice``     ``u_slice3``, chain 7
``scan_in[32]`` ``scan_out[32]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[33]`` ``scan_out[33]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[34]`` ``scan_out[34]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[35]`` ``scan_out[35]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[36]`` ``scan_out[36]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[37]`` ``scan_out[37]`` ``clk``  611   0       ``maduraite_fe`` top
``scan_in[38]`` ``scan_out[38]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[39]`` ``scan_out[39]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[40]`` ``scan_out[40]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[41]`` ``scan_out[41]`` ``clk``  610   0       ``maduraite_fe`` top
``scan_in[42]`` ``scan_out[42]`` ``clk``  611   0       ``maduraite_fe`` top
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

.. generated tables end
