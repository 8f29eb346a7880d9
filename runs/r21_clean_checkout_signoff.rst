Sign-off from a clean checkout
==============================

``make signoff`` was run three times, each from a fresh clone with an empty build folder and eight
threads, with ``SIGNOFF_FLAGS="-j 8 --record"``. Both levels rebuilt byte for byte from the same
commit in every clone, GDS included, once the merge stopped writing time stamps.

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
at slow), the same in both modes. The slice's layout is the same in all three runs.
