Bench on unknown values, the absorbed stall and the 32-entry window
====================================================================

The window went back to the planned 32 entries (``REORDER_DEPTH`` 32, ``TAG_W`` 5). The bench had no
tag of its own, but its bound on the results a stopped queue manager can leave outstanding was a
fixed 48. It is now ``REORDER_DEPTH`` + 3 (window, slice result register, output skid entry and
output register), and the stall run checks that port 0 holds exactly that many.

A four-state simulator passes ``!=`` and ``==`` silently when either side is unknown, so a bench
could pass an unknown read-back or result. Every comparison of the bench and of the reference model
with a design value or an expected value now goes through one function, ``differs``, which fails on
an unknown bit on either side. Checks that a value must differ use it on the comparison result
(``differs(a == b, 1'b0)``). The handshakes, the R-APS request and PSLVERR are checked for unknown
bits where they are sampled, because a ``bit`` variable turns an unknown into 0. The model's
comparisons among its own states use the same function, apart from the de-duplication of candidate
states, which is no check.

Planted unknown
---------------

``+plant_unknown=CYCLE`` makes the bench see ``res0_valid`` and bit 0 of ``res0_data`` unknown in
that one cycle. ``make check-cases`` runs the latency run in the four-state simulator, which must
pass, and then the same run with the plant at cycle 2,000, which must fail::

  BENCH FAIL 12803 ns cycle 2000: unknown handshake: desc_ready 1111 res_valid 000x
  BENCH FAIL 1 errors in test latency
  bench-unknown failed its bad case as it must

The previous bench, given only the same plusarg in a scratch copy, passed the same run::

  test latency: 17176 cycles, 1360 descriptors, 1360 results
  BENCH PASS

Absorbed stall
--------------

The stall run sends one descriptor per 10 cycles on every port, from sources learned on their own
port so that no learn write changes the latency, and holds ``res0_ready`` low from 5 cycles after an
arrival. Halving finds the longest stall with no back-pressure and shows one cycle more against it.
A first version with random sources saw one or two descriptors in flight at the start of the stall,
depending on learn writes, and its threshold moved by a few cycles between trials. The 16-entry
figure comes from a copy of the RTL outside the repository with ``REORDER_DEPTH`` set to 16::

  absorbed stall of slice 0 at depth 32: res0_ready low for 342 cycles back-pressures desc0, 341 do not, 341 implied
  absorbed stall of slice 0 at depth 16: res0_ready low for 182 cycles back-pressures desc0, 181 do not, 181 implied

The bench requires 10 x (``REORDER_DEPTH`` + 3) - 9 cycles within 3, so one entry more or less fails
it. During development the check fired on a first formula that left out the arrival phase (336
measured against 350).

The same run fills port 0's window during a flush (35 descriptors held, all 32 tags taken), then
releases it, so that each tag is used three times before the sweep ends.

Peak occupancies
----------------

``make bench-four-state`` runs the twelve runs in the four-state simulator with ``tb/fe_occupancy.sv``
bound into the window, the skid buffers and every queue. That probe reaches inside the design, so it
stays out of the bench's file list. In a flush below means while any bank's flush was busy.

================= ==== ==================== ==============================================================
Structure         Peak Runs                 In a flush
================= ==== ==================== ==============================================================
reorder window    32   stall                32 in stall (results held), 4 in hot, 2 in workload
ingress skid      2    all but mbist_fault  2 in apb_reset, flush_join, protection, stall, 1 in hot, workload
crossbar queue    2    all but mbist_fault  2 in apb_reset, flush_join, hot, protection, stall, workload
bank queue        2    all but mbist_fault  2 in apb_reset, flush_join, hot, protection, stall, workload
VLAN queue        2    all but mbist_fault  2 in protection, stall, 1 in the other flush runs
output stage      2    flush_join, stall    2 in flush_join, stall, 1 in the other flush runs
================= ==== ==================== ==============================================================

The same probe follows each window entry from acceptance to its pop. The longest stay in a flush at
the rated load is 33 cycles in the hot run and 17 in the workload run (34 was measured with 16
entries). Runs that hold results back or send above the rated load stay longer (113 cycles in the
stall run's flush, 93 in the protection run's).

Coverage of the twelve runs (``--only coverage``) passes at both levels: 99.6 % of lines and 99.0 %
of branches at the top, 100 % of both in the slice.

Run times
---------

All twelve runs passed in the four-state simulator on the unchanged RTL, in 17 s of wall time for
the make target (0 to 4 s a run, protection the longest). In Verilator the twelve runs took 17.5 s
together by their own wall times (19.7 s before these changes on the same machine, which was not
otherwise idle), and the sign-off bench check passed 16 of 16 items in 45 s including the model
build::

  PASS  bench        16 of 16 items passed, 45 s
  figures: ... bench_latency_cycles=11 bench_mbist_cycles=5127 bench_absorbed_stall_cycles=341

The slice's sign-off bench check, which runs the same bench, passed 15 of 15 items.

Not checked
-----------

The hot run's
flush took 1,158 cycles in the four-state simulator and 1,180 in Verilator with the same seed,
which was not traced. Mutants were not run on this bench. The interface description and the unit table of the specification still give
16 entries and 4-bit tags.
