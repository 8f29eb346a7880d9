Sign-off from a clean checkout
==============================

``make signoff`` was run five times, each from a fresh clone with an empty build folder and eight
threads, with ``SIGNOFF_FLAGS="-j 8 --record"``. The sign-off command refuses the release bars in a
run that records, so the whole runs with them were made afterwards on the fifth run's build. Each clone rebuilt
both levels byte for byte as the step-by-step build of the same commit had, GDS included, once the
merge stopped writing time stamps.

Before the first run the slices' timing views, which the top's layout and sign-off read, were
extracted with the kit's nominal rules at every corner and without going through a SPEF. They are now
extracted per corner with the level's factor on the capacitance, through a SPEF as sign-off does, and
equal the hand-off views byte for byte. Against the old views, the slow clock-to-output arcs grew by
0.06 to 0.21 ns and the fast ones shrank by 0.03 to 0.09 ns. The top's layout stages now also hash
the views and constraints they read, so that a new slice view reruns them (before, only the
floorplan stage did).

The first run (commit d678066, in a clone outside the project's parent folder, so the lock was not
compared) failed flat timing in mbist mode at slow::

  mbist/slow_1p08V_125C: worst setup slack -0.050 ns, worst hold slack 0.144 ns
  u_slice3/u_bank.u_mbist.u_enable_sync.stage1$_DFF_PN0_/D   8.42   8.47   -0.05 (VIOLATED)
  u_slice2/u_bank.u_mbist.u_enable_sync.stage1$_DFF_PN0_/D   8.42   8.44   -0.02 (VIOLATED)

The path runs from the ``mbist_en`` port at the spine's foot through two weak slew buffers (0.82 and
0.52 ns of slew) to slice 3, 2.45 ns of top wire against the 2.3 ns that the slice's input delay
allows. The functional mode holds ``mbist_en`` at 0, and the slice's views were written in that mode,
so they had no arcs on the pin. Neither the top's layout nor its sign-off on the views timed the
path, and only flat timing saw it. The top's layout now frees ``mbist_en`` as the slice's layout
already did, and the views keep its arcs. Flat timing then passed in every mode on the step-by-step
build.

The second run (commit 5e16a43, lock compared) then failed the top's crossing check, because the
start now ended at the slices' pins, which have setup arcs but are no flip-flops::

  fail synchroniser/mbist_en: in mode mbist, mbist_en reaches u_slice0.mbist_en, which is no flip-flop, ...

The synchronizers lie inside the slices, and each slice's own sign-off verifies them
(``synchroniser/mbist_en`` in the slice's crossings). The top's list now takes the start into its own
controller's synchronizer as before and lists the slices' pins as scheme ``other`` with that reason,
which the top's report prints as not verified at this level. Every other check of that run passed
but the top's utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (step by step, b2e5f16)
     - first run (d678066)
     - second run (5e16a43)
   * - slice verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks (lock not compared)
     - SIGNOFF PASS, 28 checks
   * - top verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (lock not compared)
     - SIGNOFF FAIL, crossings
   * - top setup / hold, sign-off
     - +0.257 / +0.077 ns
     - +0.377 / +0.076 ns
     - +0.097 / +0.066 ns
   * - flat timing, worst setup / hold
     - +0.101 / +0.035 ns
     - -0.050 ns (mbist, slow) / +0.035 ns
     - +0.101 / +0.035 ns
   * - top IR drop
     - 0.100 %
     - 0.100 %
     - 0.142 %
   * - top utilization at the floorplan
     - 52.7 %
     - 52.7 %
     - 52.7 %
   * - time for ``make signoff``
     -
     - 44.7 min
     - 43.3 min

The top's worst setup path in the second run's sign-off is a VLAN answer to slice 3
(``u_vlan.g_memory[0].answer_record[0]`` to ``u_slice3/vrsp_record[0]``, +0.097 ns in func and mbist
at slow). The slice's layout is the same in all five runs.

The third run (commit 1a4f24f) gave SIGNOFF PASS at both levels (28 and 31 checks), and every project
check passed but the top's utilization (52.7 %). That state stood as the fallback while the
interleaved top of record r20 was taken on.

The fourth run (commit 2b52c2c) was the first on the interleaved top at 61.6 %. Both levels gave
SIGNOFF PASS and the floorplan check passed, but the clock-slew check failed at the top::

  FAIL func/slow_1p08V_125C: clock slew 0.256 ns at clkbuf_leaf_2__01160__copy2/A, limit 0.25

One copy of a memory-test clock gate fed registers in the band and at the spine's foot through a
single 950 um net. The gate copies take equal shares of their registers in order along the longer
axis, and one share straddled that gap. At the top a share that still spans more than the gate span
(400 um) is now cut at its widest gap. Applied to the slice as well, the same cut moved the slice's
layout and its trunk's first buffer saw 0.272 ns, so the slice keeps its equal shares and its layout.
The flow's final report then read a fast-corner hold of -0.012 ns on result ports that sign-off
passed, because it read the slow corner's parasitics at both corners, and the flow gate failed on it.
The final report now extracts and reads each corner (+0.003 ns).

The fifth run (commit 8483384) gave SIGNOFF PASS at both levels, and every project check passed. Its
figures went into runs/signoff.csv. The whole runs with the release bars were then made on the same
build, and the hand-off views, their read-back, the memory test on both final netlists and the power
at two corners were made from its layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - third run (1a4f24f)
     - fourth run (2b52c2c)
     - fifth run (8483384)
   * - slice verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - top setup / hold, sign-off
     - +0.097 / +0.066 ns
     - +0.076 / +0.058 ns
     - +0.054 / +0.056 ns
   * - flat timing, worst setup / hold
     - +0.101 / +0.035 ns
     - +0.101 / +0.035 ns
     - +0.101 / +0.035 ns
   * - worst clock-tree slew at slow
     - 0.228 ns
     - 0.256 ns, 2 pins over
     - 0.228 ns
   * - die, top utilization
     - 5.81 mm2, 52.7 %
     - 5.66 mm2, 61.58 %
     - 5.66 mm2, 61.58 %
   * - top IR drop (IR-share check)
     - 0.142 %
     - 0.107 %
     - 0.124 %
   * - project checks failed
     - floorplan (utilization)
     - clock slew
     - none
   * - time for ``make signoff``
     - 45.6 min
     - 48.5 min
     - 50.9 min

The top's worst setup path in the fifth run is a crossbar answer to slice 3
(``u_crossbar.g_answer[2].answer[7]`` to ``u_slice3/xrsp_tag[10]``, +0.054 ns at slow). The hand-off
check found each timing model within 0.004 ns (slice) and 0.008 ns (top) of its own block at every
corner. The memory test took 5,127 cycles on both final netlists and found the planted stuck and
bridged cells. Power on the workload is 21.6 mW a slice and 34.4 mW for the top's own cells at slow,
26.0 and 42.7 mW at typical, so about 120.8 and 146.6 mW for the die, an estimate.

With the release bars, on the fifth run's build with its recorded figures committed (commit c348851),
both levels give SIGNOFF PASS, the slice with 29 checks and the top with 32. ``make ci`` in a clean
clone of that commit with an empty home folder passed its nine steps in 16.5 minutes and rebuilt both
levels' final DEF and netlists byte for byte as the fifth run had.
