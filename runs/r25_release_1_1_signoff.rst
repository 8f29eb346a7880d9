Release 1.1 from a clean checkout
=================================

``make signoff`` was run from a fresh clone with an empty build folder and eight threads, with
``SIGNOFF_FLAGS="-j 8 --record"``, first at commit 0e63def and then at commit ec89c5d. Both clones
lay in the project's parent folder, so the lock was compared.

The first run failed the design check at both levels::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/fe_tb.sv:2381 bind fe_window

The tag check that the design review of the window added (section "Window of 18 entries") was bound
into every window from the sign-off bench. It also failed the top's gate simulation from random starts (seeds 2 and 3), since
it read the window's answers before reset had cleared them. Every other check of both levels passed
in that run, and so did the project's checks up to the SRAM margin. The tag check now stands beside
the occupancy probe in the bench's four-state runs (``make bench-four-state``), which ``make signoff``
runs among its own checks, and the top's gate simulation passed 24 of 24 with the bench of ec89c5d on
the same netlists before the second run.

The second run (commit ec89c5d) gave SIGNOFF PASS at both levels and every project check passed, in
68 minutes. Its figures went into runs/signoff.csv. The whole runs with the release bars
were then made on the same build, and the hand-off views, their read-back, the memory test on both
final netlists, the power at two corners and the integration tables were made from its layouts.
``make ci`` passed its ten steps in a clean clone of ec89c5d with an empty home folder in 32 minutes,
and its final DEF of both levels are byte for byte those of the second run.

::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (record r21, 8483384)
     - release 1.1 (ec89c5d)
   * - reorder window, tag width
     - 16 entries, 4 bits
     - 20 entries, 5 bits
   * - cells after synthesis (a slice, top)
     - 82,207 (15,796, 19,023)
     - 90,785 (17,883, 19,253)
   * - slice, die
     - 2,612.64 x 408.24 um, 2,911.20 x 1,942.92 um (5.66 mm2)
     - 2,720.64 x 419.58 um, 2,991.36 x 1,995.84 um (5.97 mm2)
   * - utilization, slice and top (floorplan check)
     - 62.38 %, 61.58 %
     - 62.45 %, 61.52 %
   * - slice setup / hold, sign-off
     - +0.101 / +0.035 ns
     - +0.034 / +0.018 ns
   * - top setup / hold, sign-off
     - +0.054 / +0.056 ns
     - +0.0006 / +0.031 ns
   * - flat timing, worst setup / hold
     - +0.101 / +0.035 ns
     - +0.072 / +0.031 ns
   * - worst clock-tree slew at slow
     - 0.228 ns
     - 0.181 ns
   * - IR drop, slice and top
     - 0.080 %, 0.124 %
     - 0.073 %, 0.119 %
   * - nets across the spine at the band's edges, spine width
     - 801 and 740 over 271.2 um
     - 752 and 782 over 243.4 um
   * - longest absorbed result stall
     - 181 cycles
     - 221 cycles
   * - flush, random and hot destination (sign-off bench)
     - 945 and 1,180 cycles
     - 945 and 1,180 cycles
   * - mutants caught, slice and top (all, control)
     - 90 % and 95 %, 93 % and 95 %
     - 96.7 % and 95 %, 93.3 % and 95 %
   * - power on the workload, typical (slice, top with slices by views)
     - 25.9 mW, 148.5 mW
     - 27.2 mW, 155.2 mW

The top's worst setup path at sign-off runs from ``u_vlan.g_memory[0].answer_record[2]`` to
``u_slice3/vrsp_record[2]`` (+0.0006 ns in func and mbist at slow). The flow's own final report reads
+0.182 ns on the same layout, since the answers into the far slices read up to 0.18 ns worse at
sign-off than at routed repair (record r22).

The hand-off check found each slice timing model within 0.003 ns of its own block on the optimistic
side at every corner (0.035 ns pessimistic at most, on the control inputs' hold at slow), and the top's
within 0.008 ns. The memory test took 5,127 cycles on both final netlists and found the planted stuck
and bridged cells. Power on the workload is 22.7 mW a slice and 35.6 mW for the top's own cells at
slow, 27.3 and 44.2 mW at typical, so about 126.2 and 153.2 mW for the die, an estimate.

With the release bars, on the same build with its recorded figures committed (commit 8922b84), both
levels give SIGNOFF PASS, the slice with 29 checks and the top with 32::

  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt
