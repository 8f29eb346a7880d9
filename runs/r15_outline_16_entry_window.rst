Outline with a 16-entry reorder window
=====================================

Record r05 showed that no floorplan of the frozen logic fits the specification's 7 mm2. Four slices
took 5.66 mm2, and the top's cells and the routing room beside slices 1 and 2 needed the rest and more.
The reorder window was half of a slice's registers (32 entries of 123 bits). The requirements accept a
depth of 8 to 40, so the depth is the largest lever on the outline.

This run judged the idea before any RTL was committed. It took commit 4ce89df, set
``REORDER_DEPTH`` to 16 and the slice's stripe to 110 rows, and built both levels to GDS in a scratch
build folder. Nothing else changed: the crossbar still arbitrated requests in their arrival cycle and
the constraints were those of record r07.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 entries (r06, r07)
     - 16 entries (this run)
   * - slice cells after synthesis
     - 23,757
     - 17,337
   * - slice registers
     - 7,376
     - 5,381
   * - slice cell area after the scan swap
     - 628,699 um2
     - 458,691 um2
   * - slice stripe
     - 3,069.60 x 461.16 um (120 rows)
     - 2,699.52 x 423.36 um (110 rows)
   * - die
     - 3,343.68 x 2,230.20 um, 7.46 mm2
     - 3,016.80 x 2,014.74 um, 6.08 mm2
   * - spine, strip between the VLAN rows
     - 268.2 um, 132.4 um
     - 311.4 um, 68.2 um
   * - top utilization at the floorplan
     - 44.4 %
     - 56.3 %
   * - top global route
     - 48 edges over
     - 145 edges over by 153 tracks, all with free tracks
   * - top detailed route
     - 0 violations
     - 0 violations
   * - top setup / hold at route, flow's own timing
     - -0.040 / +0.033 ns
     - -0.042 / +0.044 ns

With the window at 16 entries the die fits the outline with about 0.9 mm2 to spare, and the top routes
without a router violation. The top starts at 56.3 %, below the specification's 62 %, because the strip
of 68 um between the VLAN rows sets the die's height at 110 rows. A slice of 109 rows moves that limit
to the spine and is expected to give about 61 %. The stripe height is chosen from the final RTL's cell
area.

A partial sign-off of this top (``--only slack,electrical``) read setup -0.136 ns (APB register read
data) and recovery -0.127 ns (the core reset into the control registers). With the flow's wire
capacitance scaled by corner as sign-off scales it, both passed and the worst path became the
descriptor valid into slice 2 (-0.164 ns), whose slice side still had the old budget. The electrical
check found 34 pins over the slew limit, led by ``test_mode`` at 2.35 ns, which is under case analysis
and so gets no port buffer from the flow, and 608 ports without a buffer.

Not run: the bench and the derivation of the depth (they belong to the RTL change that follows), the
slice's sign-off, DRC, LVS and flat timing. The figures come from a scratch build folder and are not
the product's.
