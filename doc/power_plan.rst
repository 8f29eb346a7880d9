Power plan for release 1.4
==========================

Release 1.4 recovers power at the function, clocks, constraints, modes, pins, outline, window
depth, bank schedule, spare groups, scan and memory-test structure of the baseline. The workload,
the testbench, the corner and the power settings stay as they are. Every figure below is the
sign-off power of the baseline's final layouts at the typical corner (1.20 V, 25 C) on the
testbench's run ``workload`` (11,754 cycles of ``clk``), as generated in
`Power tables <power_tables.rst>`_ and `Power activity of the workload run <power_activity.rst>`_
from record r35. The die draws 161.2 mW, with each slice at 27.9 mW.

Where the power goes
--------------------

The clock network and the flops that it clocks in every cycle take most of the die's power. The
SRAMs, whose accesses are nearly all needed, take a tenth.

===================================== ========= ============================================
Part of the die                       mW        Note
===================================== ========= ============================================
clock trees, four slices              34.6      7.6 mW a slice ahead of the clock gates
clock tree, top                       22.2      17.0 mW ahead of the gates, 2.5 mW in the
                                                trunk's 79 delay buffers (sg13g2_buf_16)
flops on the free clock, four slices  29.3      1,124 a slice, of which 696 hold through a
                                                load-enable multiplexer (4.6 mW) and 256 are
                                                the bank's read-data capture (1.7 mW)
flops on the free clock, top          12.9      1,135 load-enable bits (7.2 mW), 256 VLAN and
                                                64 MEP read-data capture flops (2.1 mW)
output stage, top                     3.3       eight gates enabled in every cycle
SRAMs                                 16.1      bank ways 14.7 (about 99 % of reads needed),
                                                VLAN memory 2 1.4 (33 of 4,715 reads needed)
everything else                       42.8      logic of the units, ports, gated flops
===================================== ========= ============================================

The clock gates that exist work: the window's entry gates are open in 0.3 % of cycles, the bank's
request queues in 2.8 % and the crossbar's queues in 2.7 %. What costs is the clock up to the
gates and the registers that have none.

Changes, ranked by expected saving
----------------------------------

Each saving is the change in sign-off power at typical on the same workload, estimated from the
baseline's per-instance power. For a register that gets a clock gate, the estimate is the power of
its flops on the free clock times the fraction of cycles in which the gate would stay closed,
less 2.6 uW for each new gate (the mean of the 420 existing ones). A load-enable register is
assumed to load in at most 15 % of cycles, since the largest ones load once for each descriptor
or result (10.3 % of cycles on this workload); the probe of the workload run counts the real
fraction of each gate once it exists. The slices count four times, each with slice 0's activity,
which is within 1.5 % of the other slices' (table "Traffic by slice").

=== ====================================================== ======== ==========================================
#   Change at the cause                                    Saving   Cost
=== ====================================================== ======== ==========================================
1   Slice: clock gates on the load-enable registers of      14.8 mW  about 25 gates a slice (770 um2); enable
    the hash, window, result and bank engine (696 bits                to gate setup on each; the multiplexers
    on the free clock, 4.6 mW a slice), each gate opened              go, so cell count falls
    by the register's own load condition
2   Clock tree resized ahead of the gates: sg13g2_buf_16     7.6 mW   latency and skew move; the top's tree is
    where sg13g2_buf_8 meets the slew limit, and buf_8              balanced again to the slices' views; hold
    where buf_4 does (slice 84 and 124 such cells, top              at both levels to be reclosed
    300 and 333); saving from the Liberty's internal
    energy, which halves with each drive step
3   Top: clock gates on the load-enable registers of the    6.1 mW   about 40 gates; the configuration registers
    control unit, VLAN stage, protection unit and                   of the control unit are written only over
    crossbar (1,135 bits, 7.2 mW)                                   APB, so their gates open on a write
4   Slice: bank read-data capture gated by the read        4.7 mW   4 gates a slice; the capture register
    issued in the cycle before (open in 30 % of cycles),            must also open for every memory-test read
    256 flops, 1.7 mW a slice
5   Top: output stage loads only an accepted valid         2.8 mW   ``resN_valid`` joins the gate's enable on
    result; its eight gates are open in every cycle                 a path that already starts at
    today because ``resN_ready`` is held high                       ``resN_ready`` (+0.147 ns at sign-off)
6   Top: VLAN and MEP read-data capture gated by the       1.9 mW   5 gates
    read issued in the cycle before
7   Top: the trunk's delay chains built from               1.7 mW   the delay cells track the buffers less
    sg13g2_dlygate4sd3_1 or sg13g2_buf_2 in place of 79             well across corners, so the top's
    sg13g2_buf_16                                                   registers against the slices need a new
                                                                    check at fast and slow
8   VLAN memory: a lookup of the word held from the same   1.3 mW   an address compare and a valid flag that
    memory's previous read, unchanged since, is not                 every write and the table clear must
    read again (4,682 of 4,715 reads on this workload)              clear
=== ====================================================== ======== ==========================================

Changes 1 to 8 together are estimated at 40.9 mW, 25 % of the die. The estimates of changes 1, 2
and 3 carry most of the uncertainty: the fraction in which a load-enable register loads is
assumed, and the resized tree has not been built. Without change 2 and with half of change 1,
the rest gives 25.9 mW, 16 %. The plan therefore supports a target of at least 15 % below the
baseline (137.0 mW or less at typical on this workload) without cutting function.

Nothing is planned for the bank SRAMs, the slices' ingress or the units' logic. The bank ways
read fewer than 1 % of their words without need, and the ingress inverters carry the descriptors'
own toggling (1.2 mW a slice).

What each change must keep
--------------------------

Every new gate is an instance of the design's clock gate with ``scan_en`` as its test enable, so
scan shift clocks every flop, and the chains, their lengths and the scan ports stay as they are.
The memory-test controllers, their muxes and their clocks are untouched; a register that the
memory test reads through (the read-data capture) opens its gate for the memory test's reads as
well. Reset is asynchronous on every gated flop, so a closed gate does not delay reset. The
spare groups, the revision ties and the pin list are placed as in the baseline.

Review of the plan
------------------

The cases below were worked against the interface description and the specification, and their
rows are in the design review ("Release 1.4 power plan"), each with the test or run that will
cover it in release 1.4: reset with the gates closed, scan shift through the new gates, the memory
test with the functional clocks gated, a flush while window or queue entries are gated, APB reads
of gated state, and hold at the new gates and the tree below them.
