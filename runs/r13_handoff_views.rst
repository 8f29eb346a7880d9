Hand-off views and their read-back
==================================

The hand-off views of both levels were written by ``make handoff`` from the final databases of the
layouts of records r07 (top) and r10 (slice), copied into a fresh build folder. Every stage up to
routing was taken as it stood, and the slice's views for the top came out byte for byte as before.
The target took 4.5 minutes for both levels: three corner sessions each for the models, the
abstract and the SPEF, and three sessions each for the mode constraints.

Abstracts
---------

``make handoff-abstract`` places each abstract in a die with 60 um round it, routes every pin to a
port of that die, and checks the abstract against the netlist and the final DEF::

  ok   outline: 3343.68 x 2230.20 um, as the final layout
  ok   pins: 987 signal pins checked against 989 pins of the final layout
  ok   supply: VDD has 37 straps on TopMetal2, each from the west to the east edge
  ok   obstructions: TopMetal1 closed over 99.6 % of the block
  ok   placement: maduraite_fe placed at (60.00, 60.27) um in a die of 3463.68 x 2350.20 um, every pin routed to its port
  HANDOFF ABSTRACT PASS

The slice passes the same checks (596 signal pins, 61 TopMetal1 straps a net, Metal1 to Metal5
closed over 98.5 %). The first abstract of the top, written as the flow writes the slice's without
edge detail, failed: its obstructions were the bloated shapes of its own wiring, with gaps between
them, and the largest rectangle on each layer covered under 1 % of the block. The hand-off now writes
the top like the slice, with exact shapes within 3 um of the edge and every signal layer closed
inside that band, and keeps TopMetal2 open but for the strap pins. With one pin taken out of a copy
of the abstract the check fails as it must (``FAIL pins: port desc0_valid of the netlist has no pin
in the abstract``).

Timing models
-------------

``make handoff-timing`` times each model in a wrapper and the block's own netlist with the corner's
SPEF, both from the functional SDC of the hand-off with its reference registers taken out, so that
both count the budgets from the clock at the block's pin. It compares the worst setup and hold slack
of each port group.

The first comparison took the model's arcs as already derated and switched the 5% derate off on the
model. Every output group of the top then showed about 0.2 ns more slack in the model than in the
block, for setup and hold alike, at typical (``typ: res output setup slack is -1.947 ns in the model
against -2.136 ns in the block``). The models are written without on-chip variation, so the derate
belongs on the model's arcs as on any cell, and the integration notes say so. With it, the models
agree with their blocks:

============ ======= ====================== ====================== ======================
Level        Corner  Largest setup delta    Largest hold delta     Groups compared
============ ======= ====================== ====================== ======================
maduraite_fe slow    -0.137 (APB inputs)    +0.015 (APB inputs)    11 of 15
maduraite_fe typical -0.126 (APB inputs)    +0.013 (APB inputs)    11 of 15
maduraite_fe fast    -0.107 (APB inputs)    +0.012 (scan inputs)   11 of 15
fe_slice     slow    -0.011 (reset)         +0.009 (reset)         20 of 21
fe_slice     typical -0.009 (reset)         +0.007 (reset)         20 of 21
fe_slice     fast    -0.008 (reset)         +0.006 (reset)         20 of 21
============ ======= ====================== ====================== ======================

A positive delta means more slack in the model, in ns; the tolerance is 0.02 ns. Two of the groups
left out at the top are ``rst_n`` and ``presetn``, which the top bounds by ``set_max_delay
-ignore_clock_latency`` and the model can only hold as recovery arcs that count the clock tree (slow:
4.699 ns in the block, 9.241 ns in the model). The integration notes tell the chip to time them by
the 6.4 ns bound. The other two, ``mbist_en`` and ``test_mode``, are held by case analysis in the
functional mode and have no timed path on either side, as ``mbist_en`` has none in the slice. Given the fast model in place of the slow one, the comparison
fails on 13 groups (``FAIL slow: apb input setup slack is 9.772 ns in the model against 6.440 ns in
the block``).

The slice's views that the top's flow and sign-off read
--------------------------------------------------------

The same comparison, with the slice's views for the top in place of its hand-off model, shows that
those views are optimistic at slow, on the outputs below and by up to 0.18 ns on the descriptor
inputs. They are extracted with the kit's nominal rules at every corner, while sign-off and the
hand-off take 1.12 times the capacitance at slow and 0.88 at fast:

======= ========================================= ==========================================
Corner  Setup, slice outputs                      Hold, slice outputs
======= ========================================= ==========================================
slow    +0.14 to +0.30 ns (``desc_ready`` +0.298, model pessimistic by 0.07 to 0.26 ns
        ``xreq`` +0.240)
fast    model pessimistic by 0.06 to 0.12 ns      +0.03 to +0.10 ns (``desc_ready`` +0.103,
                                                  ``mbist`` +0.079, ``res`` +0.027)
======= ========================================= ==========================================

This is in the direction of the flat setup miss of record r09, on crossbar requests from the
slices' ``xreq`` ports, which the top's own timing does not see. The cure is to write the views for
the top with the corner's extraction rules, as the hand-off views are. It was not made here, because
it changes the top's flow inputs and every copied top layout would then be routed again; it belongs
with the next rebuild of the top.

Memory test
-----------

Sign-off's gatesim check already runs the bench's memory test on the final netlist, at each level
alone: the top's run simulates the top's netlist with the slices as RTL, and the slice's run the
slice's netlist in all four places with the top as RTL. Each passes from three random starts and
from all ones, and the bench fails any run over 6,000 cycles. Its report lists the runs without the
count. The count stands in the run's log, ``gatesim/final/run.test=mbist.seed1.log``, as
``FIGURE mbist_cycles 5126``; the figure ``bench_mbist_cycles`` of the report is the RTL's.

No run had put both final netlists together, so ``make mbist-sim`` simulates the bench's memory
test on the slice's and the top's hand-off netlists at once, with the bench's SRAM models:

========================================================= ======= ====================================
Run                                                       Cycles  Result
========================================================= ======= ====================================
memory test, all 21 macros, controllers in parallel       5,126   BENCH PASS
planted stuck cell in slice 2 and the MEP memory, bridged 5,126   BENCH PASS, ``mbist_fail`` 10110 as
cell in slice 1 (``+sram_fault``, ``+sram_bridge``)               the bench expects
plain memory test with the MEP memory's stuck cell        5,126   ``BENCH FAIL 34966 ns cycle 5464:
                                                                  mbist_fail = 10000, expected 00000``
========================================================= ======= ====================================

Scan
----

``make scan-sim`` on the hand-off netlists passes at both levels: 8 chains of 922 flops in the
slice, and 44 chains at the top (32 of 922 through the slices, 11 of 609 or 610 and one of 101 on
``pclk``). Each chain shifts 2 x 1,100 + 64 bits of a 32-bit LFSR, so every flop position carries
over 1,300 compared bits of both values, and a chain passes only when its output repeats its input
at one delay. The check itself holds no expected lengths, but those it measures equal the ones that
the integration tables trace through the netlists.

Power
-----

``make power-corners`` times each level's hand-off netlist and SPEF with the activity of the
sustained workload, the bench run ``test=workload`` (4,095 learned stations, then one descriptor per
10 cycles on each port while a flush of all ports runs, 75.1 us at ``clk`` 6.4 ns and ``pclk``
20 ns, seed 1), as sign-off's power check records it on the final netlist. Every connected pin is
annotated.

============================ ========== =========== ===============================
Level                        Slow (mW)  Typical     Sign-off, typical
============================ ========== =========== ===============================
``maduraite_fe`` alone       28.38      35.01       37.89
``fe_slice`` (slice 0)       25.01      29.93       29.79
die, slices as slice 0       128.4      154.7       157.0
============================ ========== =========== ===============================

Leakage is 0.05 mW at slow and 0.01 mW at typical for each level. The die's figure is an estimate:
the top's models of the slices carry no power, so it adds four times slice 0, whose activity is
the one the bench records. The slice agrees with sign-off within 0.5 %, while the top reads 7.6 %
below it with the same activity; the cause was not found, and with sign-off's own SPEF the top read
34.76 mW, so the parasitics are not it.

Rebuilt layouts
---------------

The layouts were then rebuilt with the 16-entry window, the clock trunks and the port buffer column
(slice 2,627.04 x 408.24 um, die 2,948.64 x 1,969.38 um, both of 17:51). The hand-off ran on them
without change to the flow's stages, and the abstracts passed, but the model comparison failed on
every input setup and output hold group of both levels, by up to 0.46 ns at slow in the slice and
0.79 ns at the top, always with more slack in the model::

  FAIL slow: ctl input setup slack is 3.064 ns in the model against 2.642 ns in the block
  Warning 1652: build/fe_slice/handoff/fe_slice_slow.spef line 1755310, pin clock_split3_7_1_delay1:10 not found.

The clock trunks name their nets after the buffers that drive them (24 such nets in the slice, 106 at
the top). A SPEF node ``clock_split3_7_1_delay1:10`` is then read by the static timer as pin 10 of
that buffer, not found, and dropped with its coupling: 3,959 entries in the slice and 9,041 at the
top. The timer read the slice's clock 0.42 ns early at slow (a mean insertion of 1.31 ns against
1.73 ns), while the router's own timer, which had written the models, read the trunk whole and agreed
with them to the picosecond on the path above. The hand-off views now give such nets a ``_net``
suffix before extraction and write the hand-off netlists from the same session, so the SPEF reads
without a warning:

============ ======= ============================= =============================
Level        Corner  Largest setup delta (ns)      Largest hold delta (ns)
============ ======= ============================= =============================
maduraite_fe slow    -0.154 (APB inputs)           -0.066 (scan outputs)
maduraite_fe typical -0.120 (APB inputs)           -0.039 (scan outputs)
maduraite_fe fast    -0.089 (APB inputs)           -0.027 (scan outputs)
fe_slice     slow    -0.003 (``breq`` outputs)     +0.003 (``breq`` inputs)
fe_slice     typical -0.002 (``breq`` outputs)     -0.010 (``vreq`` inputs)
fe_slice     fast    -0.001 (``breq`` outputs)     +0.004 (scan inputs)
============ ======= ============================= =============================

The same collision reaches every reader of the flow's own parasitics. Sign-off's slack run on the
rebuilt slice read its SPEF with 1,001 such warnings at slow in the functional mode
(``[WARNING STA-1652] ... slow_1p08V_125C.spef line 100293, pin clock_split3_...``), so its figures
there (setup +0.172 ns, hold +0.003 ns at fast) leave parts of the trunk's load out, and the flat
timing check reads the same files. The cure is in the trunk script, whose nets need names of their
own; the hand-off's renaming covers only its own views.

On the rebuilt netlists the memory test of both levels together takes 5,127 cycles and finds the
planted cells, the stuck cell alone fails the plain test (``BENCH FAIL 34973 ns cycle 5465:
mbist_fail = 10000, expected 00000``), and scan shift passes 8 chains of 596 flops in the slice and
44 chains at the top (32 of 596, 11 of 602 or 603 and one of 101).

Not run
-------

- The top's model was compared with the top timed with the slices by their views, as sign-off times
  it, not with flat timing of both netlists.
- The models were read back with the functional constraints only; the shift and memory-test SDCs
  were written and read into the netlist, not compared on the models.
- The hand-off GDS files are copies of the flow's; no DRC or LVS was run on them here.
- Power at the fast corner, power of slices 1 to 3 from their own activity, and power of the rebuilt
  layouts, for which no sign-off run has recorded the workload's activity yet.
- The integration table generator was not run on a faulty netlist.
