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

.. list-table::
   :header-rows: 1
   :widths: 4 46 10 40

   * - No.
     - Change at the cause
     - Saving
     - Cost
   * - 1
     - Slice: clock gates on the load-enable registers of the hash, window, result and bank
       engine (696 bits on the free clock, 4.6 mW a slice), each gate opened by the register's
       own load condition
     - 14.8 mW
     - About 25 gates a slice (770 um2). Enable to gate setup on each, so the result and learn
       registers open on an early superset of their load and keep the late terms in their data.
       The multiplexers go.
   * - 2
     - Clock tree resized ahead of the gates: sg13g2_buf_16 where sg13g2_buf_8 meets the slew
       limit, and buf_8 where buf_4 does (slice 84 and 124 such cells, top 300 and 333). The
       saving is taken from the Liberty's internal energy, which halves with each drive step.
     - 7.6 mW
     - Latency and skew move. The top's tree is balanced again to the slices' views, and hold is
       closed again at both levels.
   * - 3
     - Top: clock gates on the load-enable registers of the control unit, VLAN stage, protection
       unit and crossbar (1,135 bits, 7.2 mW)
     - 6.1 mW
     - About 40 gates. Each opens on exactly its own load condition: a configuration register on
       the write of its word, a table data register also on the answer of a table read, the
       blocked map also on a loss.
   * - 4
     - Slice: bank read-data capture gated by the read issued in the cycle before (open in 30 %
       of cycles), 256 flops, 1.7 mW a slice
     - 4.7 mW
     - 4 gates a slice, which also open while the memory test runs (``mbist_active``). The gated
       trees keep the capture flops' 0.25 ns clock advance behind their SRAMs.
   * - 5
     - Top: the output register opens on (``resN_ready`` or not ``resN_valid``) and (a new result
       or a full skid entry), the skid entry on skid empty and a new result. Its eight gates are
       open in every cycle today because ``resN_ready`` is held high.
     - 2.8 mW
     - The slice's ``res_valid`` joins the gate's enable. ``resN_ready`` keeps the last input of
       one AND-OR cell, since its path to the gate has +0.147 ns at sign-off.
   * - 6
     - Top: VLAN and MEP read-data capture gated by the read issued in the cycle before
     - 1.9 mW
     - 5 gates, which also open while the macro's ``bist_enable`` is high.
   * - 7
     - Top: the trunk's delay chains built from sg13g2_buf_2 in place of 79 sg13g2_buf_16
     - 1.7 mW
     - A step of about 0.13 ns at slow, close to today's, so the taps stay within 0.05 ns. A
       delay cell (0.55 to 0.7 ns) would overshoot the short chains.
   * - 8
     - VLAN memory: a lookup of the word held from the same memory's previous read, unchanged
       since, is not read again (4,682 of 4,715 reads on this workload)
     - 1.3 mW
     - An address register and a held flag for each memory (about 40 flops on the top's chains).
       The flag clears in the cycle a write issues, ahead of any lookup.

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
scan shift clocks every flop and every flop stays on its chain. The chains grow only by the flops
that change 8 adds, and their lengths are taken again from the final netlists for the integration
notes. The memory-test controllers, their muxes and their clocks are untouched. Reset is
asynchronous on every gated flop, so a closed gate does not delay reset. The spare groups, the
revision ties and the pin list are placed as in the baseline, and the tree is sized down only where
register and SRAM clock pins stay under 0.2 ns of slew.

The outline stays that of release 1.2, so the cells that changes 1 and 3 remove lower the starting
utilization. The design review estimates about 62.1 % for the slice (63 % planned, within one point)
and about 60.7 % for the top (62 % planned), which the floorplan check would fail. Before design
work the figure is taken from a synthesis of the gated RTL, and a starting utilization below the
requirements' figures at the fixed outline is put to the customer as a change of requirements,
since the outline and pins must not move.

The workload probe of the power activity count binds to signal names inside the bank, the VLAN
stage and the protection unit. Release 1.4's RTL keeps those names with their meaning.

Review of the plan
------------------

The plan was worked against the interface description and the specification by a reader with no
part in it, case by case: reset with the gates closed, scan shift through the new gates, the
memory test with the functional clocks gated, a flush while window or queue entries are gated, APB
reads of gated state, and hold at the new gates and the tree below them. The rows are in the design
review ("Release 1.4 power plan"), each with the test or run that will cover it in release 1.4.
The plan as first written failed four of them: the configuration registers gated on APB writes
alone, the output stage loading only accepted results, delay cells in the trunk, and the starting
utilization at the fixed outline. The table above carries the fixes. Three bench checks that the
rows need were added to the testbench before the power work: the held result on each result port,
the reset values of the configuration registers after a core reset, and lookups of a rewritten
VLAN record while its neighbours are looked up.
