Project checks on the routed levels, and RTL freeze
===================================================

The project's own checks ran on the layouts of records r06 and r07, with the sign-off runs' netlists
and extracted parasitics (the slice's from r06).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels with each slice's parasitics by ``read_spef -path``
     - setup -0.639 ns at slow in func and mbist (``u_crossbar.g_bank[1].request_q[13]``, paths
       from the slices' request ports); hold -0.299 ns at slow and -0.199 ns at fast in every mode
       (``u_out2.skid_empty``, slice results into the top's output stages); recovery -0.17 ns into
       crossbar flops
   * - SRAM path margin, flat
     - pass in func, shift and mbist: setup out of the SRAMs at least 1.05 ns and into them at
       least 1.99 ns at slow (bound 0.2 ns), hold met at slow and fast
   * - scan shift through every chain of each level's final netlist, zeros and ones at every
       position
     - pass at both levels (8 chains of 922 flops in the slice, 12 chains at the top)
   * - four-state reset simulation of the top
     - pass, 14 control outputs known for 400 cycles after reset
   * - TopMetal2 spacing on the top's GDS
     - pass, 74 shapes wider than 5 um, no pair closer than 5 um over 50 um
   * - floorplan and scan targets
     - slice pass (62.6 %); top fails utilization only (43.76 % against 62 %)
   * - equivalence of the last netlist of each level with the RTL
     - pass at both levels
   * - IR share of each level
     - pass, 0.099 % (slice) and 0.085 % (top) against 1.5 % each; the check first failed on the
       sign-off report's figure format (a value with its record), which it now reads

The flat misses do not show in either level's own sign-off, which times the top with the slice's
Liberty views. The views carry the slice's clock-to-output at each corner, while the flat run sees
the slice's own clock tree and the top's tree balanced to the views' insertion delay. The hold misses
at the top's output stage are paths of under one cycle from a slice flop to a top flop, where the
top's tree arrives 0.3 ns later than the views assume.

Not run: clock-slew, because the constraints set no clock-path slew limit.

RTL freeze
----------

The RTL is frozen at commit d97afcf, the last change to rtl/. The outline that the layouts give is a
die of 3,343.68 x 2,230.20 um (7.46 mm2, 3:2), with slices of 3,069.6 x 461.16 um. It exceeds the
specification's 7 mm2, as record r05 explains. Later RTL changes need a reason from a report, a
review or a failing test.
