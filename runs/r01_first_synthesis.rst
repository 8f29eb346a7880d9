First synthesis and floorplan at full size
==========================================

Both levels were synthesized at full size from the first complete RTL, with the slow corner's Liberty, the
technology and cell LEF for wire estimates, every register kept and the slice as a black box at the top.
The floorplan stage then swapped every flop for its scan twin and measured the utilization as the
specification defines it (standard-cell area over the core less macros, halos and partitions).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (plan)
     - Cells
     - Registers
     - Clock gates
     - Cell area after scan (um2)
     - Utilization
   * - ``fe_slice``
     - 24,000
     - 24,099
     - 7,281
     - 156
     - 626,460
     - 63.0 % in 3061.92 x 461.16 um
   * - ``maduraite_fe``
     - 30,000
     - 20,170
     - 6,709
     - 90
     - 557,966
     - 64.8 % in 3261.6 x 2177.28 um
   * - die
     - 126,000
     - 116,566
     -
     -
     -
     - 7.10 mm2

``REORDER_DEPTH`` stays at 32. The slice count is 24,099 against the 24,000 that the depth is chosen for.
A trial synthesis at 31 entries gave 23,430 cells, so one entry is worth about 670 cells and 32 is the
depth nearest to the estimate.
The top is about 10,000 cells under its estimate, mostly because the counters, VLAN queues and protection
state came out smaller than planned. No logic was added or removed to approach the estimate.

The slice's cell area is 0.63 mm2 against the plan's 0.55, so at 63 % the slice outline grows from about
2,980 x 440 um to 3061.92 x 461.16 um. With the plan's north band and spine, the die comes to 7.10 mm2,
over the specification's 7 mm2, so the floorplan has to be packed again (record r03).

Not checked at this step: timing beyond the synthesis estimate, which met 6.4 ns at both levels with
0.01 ns to spare on the slice's bank queue and hash paths.
