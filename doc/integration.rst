Maduraite-FE integration
========================

Maduraite-FE is delivered as a hard macro, ``maduraite_fe``, built in IHP SG13G2
with the PDK's standard cells and SRAMs. It contains four placed copies of the
hardened partition ``fe_slice``. The die is a landscape 3:2 rectangle of about
3,190 x 2,127 um. The final outline is fixed at RTL freeze and is given in the
LEF.

Views
-----

Every view is built by ``make`` from a clean checkout into ``build/LEVEL/``, for
LEVEL ``maduraite_fe`` and, for reference, ``fe_slice``.

=========================== ============================== ========================
View                        File                           Use
=========================== ============================== ========================
layout                      ``LEVEL.gds``                  merged GDS, SRAMs and
                                                           slices included
abstract                    ``LEVEL.lef``                  placement and routing
timing, slow corner         ``LEVEL_slow.lib``             1.08 V, 125 C
timing, fast corner         ``LEVEL_fast.lib``             1.32 V, -55 C
netlist                     ``final.v``                    simulation, equivalence
netlist with supplies       ``final_power.v``              LVS
parasitics                  ``final.spef``                 flat timing
constraints                 ``final.sdc``                  the functional mode
constraints by mode         ``constraints/*_func.sdc``,    block constraints
                            ``*_shift.sdc``,
                            ``*_mbist.sdc``
=========================== ============================== ========================

The timing models are written from the routed layout with extracted parasitics.
Figures that rest on them are only as exact as the SRAM timing views of the PDK,
which are given for the slow and fast corners.

Pins and edges
--------------

============================== ======== ==========================================
Group                          Edge     Notes
============================== ======== ==========================================
``desc0_*`` to ``desc3_*``     west     one group per port, port 0 to the south
``res0_*`` to ``res3_*``       east     one group per port
``oam_*``, ``apb_*``           north    east part of the edge
``clk``, ``pclk``, resets      north    east part of the edge
test and MBIST ports           south    at the foot of the spine
============================== ======== ==========================================

The descriptor inputs are timed with an input delay of 2.6 ns and their ready
with an output delay of 2.6 ns, because the parsers abut the west edge. The
results have an output delay of 4.2 ns and their ready an input delay of 4.2 ns,
because the queue manager sits across the die and enqueues in the same cycle.
The OAM events are timed at 3.2 ns and APB at 8 ns, in and out.

Clocks
------

======== ================================= ======================================
Clock    Period                            Source
======== ================================= ======================================
``clk``  6.4 ns (156.25 MHz) in func and   the 10GbE 64-bit word clock
         mbist, 40 ns in shift
``pclk`` 20 ns (50 MHz) in func and        the APB clock, asynchronous to
         mbist, 40 ns in shift             ``clk``
======== ================================= ======================================

Both clocks are expected with a setup uncertainty of 0.19 ns and a hold
uncertainty of 0.05 ns. The two domains meet only in the APB crossing, which uses
two-flop synchronizers and a four-phase handshake, so no timed path runs between
them.

Resets
------

``rst_n`` resets the core (``clk``) and ``presetn`` the APB logic (``pclk``).
Both are active low, asserted asynchronously and released through synchronizers
inside the macro, so they may be driven from any source. ``rst_n`` must be low
for at least 32 ``clk`` and 8 ``pclk`` cycles, and ``presetn`` for at least 4
``pclk`` cycles, with the clocks running. The behavior of each reset alone is
given in the interface description.

After a core reset the macro clears its tables in 256 cycles. Software then loads
the tables and sets CTRL.fwd_enable before traffic is accepted.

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

MBIST runs at the functional ``clk`` and finishes within 6,000 cycles. It is left
through a core reset, which clears the tables again. Capture cycles in scan use
``scan_en`` 0 with ``test_mode`` 1.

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
the clocks.

======== ========= ======== ==================================================
Chains   Level     Clock    Length
======== ========= ======== ==================================================
0 to 7   slice 0   ``clk``  922 flops each
8 to 15  slice 1   ``clk``  922 flops each
16 to 23 slice 2   ``clk``  922 flops each
24 to 31 slice 3   ``clk``  922 flops each
32 to 42 top       ``clk``  609 or 610 flops each
43       top       ``pclk`` 101 flops
======== ========= ======== ==================================================

The lengths are those of the layouts of runs r06 and r07, written by the scan stage of the flow.
The four slices are copies of one layout, so chains k, k+8, k+16 and k+24 have
the same length.

Power
-----

The macro has one supply, VDD, and one ground, VSS, which also feed the SRAM
arrays. It is fed on TopMetal2 straps that run horizontally across the die and
end on the west and east edges. The macro's signals route up to TopMetal1 and
TopMetal2 carries only power. The static drop from the strap ends to the slices'
TopMetal1 pins stays within 1.5% of the supply, and the drop inside each slice
within another 1.5%, so that the total stays within the specification's 3% per
rail. TopMetal2 wires of the chip
that run beside the straps keep 5 um of space where either is wider than 5 um and
they run together for more than 50 um.
