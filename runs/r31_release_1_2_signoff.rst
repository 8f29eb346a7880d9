Release 1.2 from a clean checkout
=================================

``make signoff`` was run from a fresh clone of commit a452321 with an empty build folder and eight
threads, with ``SIGNOFF_FLAGS="-j 8 --record"``. The clone lay in the project's parent folder, so the
lock was compared. Commit a452321 builds the same layouts as commit 199068f, of records r29 and r30;
the commits between them change only documents, records and the pictures.

The run gave SIGNOFF PASS at both levels and every project check passed, in 81 minutes (4,886 s).
The figures it wrote with ``--record`` are those of runs/signoff.csv as committed, which the
sign-off of 199068f had written::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

The top's checks in that run, in the order they ended::

  PASS  slack        69 of 69 items passed, 249 s
  PASS  bench        16 of 16 items passed, 399 s
  PASS  lvs          12 of 12 items passed, 624 s
  PASS  ir           2 of 2 items passed, 711 s
  PASS  drc          3 of 3 items passed, 828 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  gatesim      24 of 24 items passed, 867 s
  PASS  mutants      2 of 2 items passed, 1251 s
          note: survivor 7 (all): rtl/fe_bank.sv:368: u_slice2.u_bank.capture_paired is never reset
          note: survivor 27 (all): rtl/fe_sync.sv:14: u_control.u_regs.u_request_sync.stage2 is never reset
  PASS  faults       7 of 7 items passed, 133 s

and the project's flat timing and IR share::

  func/slow_1p08V_125C: worst setup slack 0.097 ns, worst hold slack 0.187 ns
  func/fast_1p32V_m40C: worst setup slack 1.315 ns, worst hold slack 0.070 ns
  ok   fe_slice: static drop 0.079% of the supply, share 1.50%
  ok   maduraite_fe: static drop 0.134% of the supply, share 1.50%
  ok   levels together: 0.213%, limit 3.00%

With the release bars, on the same build, both levels give SIGNOFF PASS, the slice with 29 checks in
642 s and the top with 32 in 1,178 s::

  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt

``make ci`` passed its ten steps in a second clean clone of a452321, run with an empty home folder
while the first ran, in 24 minutes (1,451 s), and its final DEF of both levels are byte for byte
those of the ``make signoff`` run (SHA-256 6a84a3ec... for ``fe_slice`` and 1b2a7428... for
``maduraite_fe``), as were those of record r30's build of 199068f. It passed again in a clean clone
of 44a1d09, after the changes below, in 24 minutes (1,446 s), with the same DEFs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (record r25, ec89c5d)
     - release 1.2 (a452321)
   * - reorder window, tag width
     - 20 entries, 5 bits
     - 32 entries, 5 bits
   * - crossbar
     - one crossbar, every request registered before its bank's arbiter
     - two halves joined by one link each way, with inbound queues at the far banks
   * - uncontended latency (sign-off bench)
     - 11 cycles
     - 12 cycles across a link, 11 within a half
   * - cells at sign-off (a slice, top)
     - 90,785 (17,883, 19,253)
     - 112,954 (22,813, 21,702)
   * - slice, die
     - 2,720.64 x 419.58 um, 2,991.36 x 1,995.84 um (5.97 mm2)
     - 2,966.88 x 453.60 um, 3,226.56 x 2,154.60 um (6.95 mm2)
   * - utilization, slice and top (floorplan check)
     - 62.45 %, 61.52 %
     - 62.57 %, 61.24 %
   * - slice setup / hold, sign-off
     - +0.034 / +0.018 ns
     - +0.188 / +0.031 ns
   * - top setup / hold, sign-off
     - +0.0006 / +0.031 ns
     - +0.017 / +0.070 ns
   * - flat timing, worst setup / hold
     - +0.072 / +0.031 ns
     - +0.097 / +0.070 ns
   * - worst clock-tree slew at slow
     - 0.181 ns
     - 0.218 ns (inside slice 0; 0.155 ns at fast)
   * - IR drop, slice and top
     - 0.073 %, 0.119 %
     - 0.079 %, 0.134 %
   * - nets across the spine at the band's edges (routed), spine width
     - 752 and 782 over 243.4 um
     - 604 and 688 over 232.3 um
   * - longest absorbed result stall
     - 221 cycles
     - 341 cycles
   * - flush, random and hot destination (sign-off bench)
     - 945 and 1,180 cycles
     - 945 and 1,180 cycles
   * - memory test, both final netlists
     - 5,127 cycles
     - 5,127 cycles
   * - scan chains, longest
     - 8 a slice and 12 at the top, at most 661 flops
     - 8 a slice of at most 845 flops, 12 of the top's own of at most 729
   * - coverage, slice and top (lines, branches)
     - 100 % and 100 %, 99.6 % and 99.0 %
     - 100 % and 100 %, 99.57 % and 99.52 %
   * - mutants caught, slice and top (all, control)
     - 96.7 % and 95 %, 93.3 % and 95 %
     - 96.7 % and 100 %, 93.3 % and 95 %
   * - power on the workload, typical (slice, top with slices by views)
     - 27.2 mW, 155.2 mW
     - 28.2 mW, 160.1 mW

The top's worst setup path at sign-off runs from ``u_crossbar.g_answer[0].answer[7]`` to
``u_slice3/xrsp_tag[2]`` (+0.017 ns in func and mbist at slow). Record r30 times the 20 worst of these
paths at the routed stage beside sign-off. Flat timing across both levels, with each slice's own
netlist and parasitics in place of its view, gives +0.097 ns of setup at worst in func and mbist at
slow, and +0.070 ns of hold at fast.

The worst clock slew, 0.218 ns at a leaf buffer in slice 0 at slow, is within the constraints' limit
of 0.25 ns. The four-state bench gave each queue of the crossbar a peak of 2, its depth, in every run
that loads it, and the window a peak of 32 in the stall run.

The hand-off, its read-back, the memory test on both final netlists, the power at two corners and
the integration tables were then made on the same build, with four threads (``make handoff``,
``make handoff-check``, ``make mbist-sim``, ``make power-corners`` and ``make integration-tables``, 678 s
in all), and each passed. The hand-off check placed each abstract in a die of its own and routed every
pin to a port, and found each timing model within 0.004 ns (slice) and 0.009 ns (top) of its own block
in every port group at slow, typical and fast, against a tolerance of 0.020 ns. Since each corner's
model is written in a session of its own, the fast models carry the fast corner's delays, which this
comparison at the fast corner confirms. The memory test took 5,127 cycles on both final netlists
together and found the planted stuck cell in the protection memory and in slice 2 and the bridged
cells in slice 1. Power on the workload is 23.5 mW a slice and 36.6 mW for the top's own cells at
slow, 28.3 and 45.2 mW at typical, so about 130.8 and 158.3 mW for the die, an estimate that gives
every slice slice 0's activity. The integration tables changed in every pin position, since the
outline did, and were committed.

The kit's extra rules
---------------------

Sign-off ran the kit's extra DRC rules on the slice (its ``make signoff`` run, 1,390 s for the drc
check) but not on the top, whose configuration turns them off, and not at either level with the
release bars, which leave them out of designs of over 10,000 cells. To see the top's, the drc check
alone was run on the same build with them turned on in a scratch copy of the top's configuration
(``signoff run --only drc``, its own output folder). It passed in 1,429 s, with
the slice and the kit's SRAMs as black boxes, as in the whole run. The top's configuration now turns
the extra rules on, so that every whole run without the release bars checks them.

Protocol models
---------------

``make model`` passed in the release's clone: the message model of the two-level crossbar in 221 s
(32,272,899 states, no error) and the bank pipeline in 145 s (2,140,143 states), on four threads
within their limit of five minutes each. The message model took 192 s for the same states when the
specification's figure was taken, so its margin to that limit is about a quarter.

Not run
-------

The kit's density rules were not checked at either level, and no metal fill is drawn. The mutant draw
and coverage are those of the sign-off run above; no other mutant run was made for this record.
