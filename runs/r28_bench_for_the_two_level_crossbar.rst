Bench for the two-level crossbar
================================

At commit f603f6d the crossbar is built in two halves (slices and banks 0 and 1, and 2 and 3), the
window has 32 entries, and a request for a bank of the other half waits in an outbound queue,
crosses the band on its half's link and waits again in an inbound queue at the far bank's arbiter,
against a link credit per inbound queue. The bench passed all twelve runs there without a change,
both in the four-state simulator (``make bench-four-state``) and in the sign-off bench, so no
bench-side fault had to be mended. It did not look at what the new crossbar adds. Its only latency
check was the bound of 13 cycles, and a request for a bank of the source's own half that loses one
cycle at its queue passed every run. The changes below add that coverage, and each new check was
seen to fail on a planted fault.

Changes to the bench
--------------------

Latency by half
~~~~~~~~~~~~~~~

The latency run sends 80 more descriptors one at a time, from every source with its DA in every bank
(or a group DA) and its SA in every bank. Every uncontended descriptor must take exactly its own
latency, and the run prints ``FIGURE latency_near_cycles`` and ``FIGURE latency_far_cycles`` beside
``latency_cycles``. A descriptor is far when one of its lookups goes to the other half. The SA
lookup leaves one cycle after the DA lookup, so it sets the latency.

============================== ======================= ========
DA lookup                      SA lookup               Cycles
============================== ======================= ========
own half or other half         own half                11
own half or other half         other half              12
none (group DA)                own half                10
none (group DA)                other half              11
============================== ======================= ========

Both links loaded
~~~~~~~~~~~~~~~~~

The stall run gains ``links_loaded``. Every source sends only to banks of the other half, with every
descriptor offered at once so that the ingress takes one whenever it can, and the DA and SA of each
descriptor in one far bank, so that the two lookups leave back to back for it. In two phases both
sources of a half share one far bank, which also takes the learn writes of the new sources (two
thirds of them). In a third phase each descriptor picks one of the two far banks. Every result is
scored by the reference model, which also holds each port's results to acceptance order by the
sequence field. In both simulators 720 descriptors took 1,420 cycles.

Full credit after reset, memory test and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``full_credit_rates`` lets each source send one request a descriptor (a group DA, and a group SA
that learns nothing) to one bank at the highest rate, in four rounds so that every source meets
every bank and both links carry two sources at once. Two credits in a loop of four cycles carry one
request every second cycle into the top and into the bank, and the link's loop of three cycles is
shorter, so each source must be accepted exactly 100 times in 200 cycles. One link credit gives 66,
and a request that waits one more cycle at a queue head gives 80. A credit too many does not move
the rate, and shows as an overflow instead. The mbist run measures it after the memory test and its
core reset, which it already had, and again after a scan shift of 1,000 cycles with random chain
inputs followed by both resets. The shift asserts both resets before ``test_mode`` falls, since
``test_mode`` holds the slices out of reset, and the result checks rest while ``test_mode`` is high.
The core_reset run measures the rates after its reset in mid-traffic, when credits are in flight. In
the RTL the shift only opens the clock gates, since the chains exist only in the netlists.

Queue bound
~~~~~~~~~~~

The four-state runs bind ``fe_queue_bound`` into every crossbar, VLAN and bank queue. It counts
entries from the queue's own pushes and pops and fails a run when a queue holds more than its depth
or pops while empty, and on an unknown push or pop. The occupancy probe cannot show an overflow,
because a push into a held entry overwrites it and leaves the queue's own count at two. Besides the
overflow below, scratch copies of the RTL showed the other two failures, with a queue head that
reads valid from a data bit and with an unknown push into one inbound queue::

  BENCH FAIL 17379 ns cycle 2716: fe_tb.dut.u_vlan.g_memory[0].g_source[0].u_queue.u_bound: pop of an empty queue
  BENCH FAIL 291 ns cycle 46: fe_tb.dut.u_crossbar.g_inbound_bank[0].g_inbound_source[3].g_far.u_queue.u_bound: push x pop 0

Peak report
~~~~~~~~~~~

``scripts/bench_peaks.py`` reports the crossbar's local queues (a source's requests for its own
half), outbound queues and inbound queues as three structures, where it had one. It still fails on a
line that it cannot parse or that matches no structure, as it was seen to with a spare probe name
and a malformed line added to a copy of the stall run's log.

Planted faults
~~~~~~~~~~~~~~

The sign-off configuration of the top lists four new faults, all in ``rtl/fe_crossbar.sv``. The last
column gives what the bench of f603f6d did with each in the four-state runs.

=============================== ================================================== ============================
Fault                           First failure                                      Bench of f603f6d
=============================== ================================================== ============================
near_request_waits_a_cycle      latency: DA and SA of bank 1 from port 0 took 13   passed every run
                                cycles, expected 11
far_request_waits_a_cycle       latency: SA of bank 0 from port 2 took 13 cycles,  latency bound (14 cycles)
                                expected 12
link_credit_one                 latency: DA and SA of bank 3 from port 0 took 14   latency bound (14 cycles)
                                cycles, expected 12
link_credit_three               four-state runs: 3 entries held in a queue of 2    traffic never drained
=============================== ================================================== ============================

``signoff run signoff/maduraite_fe.toml --only faults`` caught all seven faults (325 s). Each of the
first three also fails the rate check in the mbist and core_reset runs, after each of the three
transitions::

  BENCH FAIL 89923 ns cycle 14051: after scan shift, port 1 accepted 66 descriptors to bank 2 in 200 cycles, expected 100
  BENCH FAIL 35568 ns cycle 5558: after a core reset in traffic, port 1 accepted 80 descriptors to bank 2 in 200 cycles, expected 100

With link_credit_three every run fails early, during the learning of the pool, before
``links_loaded`` starts. In a scratch copy of the stall run that calls ``links_loaded`` right after
the pool is made, the four inbound queues that the first phase fills overflowed within five cycles
of each other, and 128 descriptors never got a result::

  BENCH FAIL 5590 ns cycle 874: fe_tb.dut.u_crossbar.g_inbound_bank[0].g_inbound_source[3].g_far.u_queue.u_bound: 3 entries held in a queue of 2
  BENCH FAIL 133392 ns cycle 20843: traffic did not drain: 128 outstanding

Figures
-------

Both simulators print the same figures. The hot flush, which the four-state simulator had ended at
1,158 cycles with the old crossbar, now takes 1,180 cycles in both.

============================== ================ ================
Figure                         f603f6d          this bench
============================== ================ ================
flush, random / hot            945 / 1,180      945 / 1,180
stalls in either flush         0                0
latency                        12               12
latency within a half          not measured     11
latency across a link          not measured     12
absorbed stall                 341              341
memory test                    5,127            5,127
latency run                    17,220 cycles    19,970 cycles
mbist run                      10,020 cycles    15,451 cycles
core_reset run                 5,511 cycles     6,770 cycles
stall run                      16,820 cycles    18,232 cycles
twelve runs, sign-off bench    22.3 s           21.3 s
============================== ================ ================

The sign-off bench passed 16 of 16 items at the top and 15 of 15 at the slice::

  PASS  bench        16 of 16 items passed, 53 s
  figures: bench_flush_cycles=945 bench_flush_stalls=0 bench_hot_flush_cycles=1180 bench_hot_flush_stalls=0 bench_latency_cycles=12 bench_latency_near_cycles=11 bench_latency_far_cycles=12 bench_mbist_cycles=5127 bench_absorbed_stall_cycles=341

Peak occupancies over the twelve four-state runs (in a flush means while any bank's flush was busy):

================= ==== ====================== ================================================
Structure         Peak Runs                   In a flush
================= ==== ====================== ================================================
reorder window    32   stall                  32 in stall, 3 in hot, 2 in workload
ingress skid      2    all but mbist_fault    2 in apb_reset, flush_join, protection, stall
local queue       2    all but mbist_fault    2 in apb_reset, flush_join, hot, protection,
                                              stall, workload
outbound queue    2    all but mbist_fault    2 in the same runs
inbound queue     2    all but mbist_fault    2 in the same runs
bank queue        2    all but mbist_fault    2 in the same runs
VLAN queue        2    all but mbist_fault    2 in apb_reset, flush_join, protection, stall,
                                              1 in hot, workload
output stage      2    flush_join, stall      2 in flush_join, stall
================= ==== ====================== ================================================

The longest window stay in a flush at the rated load is 24 cycles (hot) and 20 (workload). The stall
run's flush now holds an entry for up to 142 cycles (126 before), since ``links_loaded`` leaves
other stations in the table for it.

Mutants and coverage
--------------------

The mutant check of each level (``--only mutants``, with ``-j 4``) ran at commit 5443c7d, whose bench
also read STATUS, IRQ_STATUS and the memory test's outputs after the scan shift. Those reads, taken
out afterwards because no fault could be shown to fail them, caught no mutant, and coverage was run
again without them with the same result. The check left the survivors of the record
"Mutant survivors at a window of 32 entries", by number and place. Seven of the top's drawn mutants
lie in the crossbar's queues, arbiters and credits, two of them in inbound queues and one in a link
arbiter, and all seven were caught. The column before gives that record and "Release 1.1 from a
clean checkout".

============== ========== ======== ========================= =============
Level          Draw       Bar      Before                    After
============== ========== ======== ========================= =============
``fe_slice``   all        26 of 30 29                        29
``fe_slice``   control    14 of 20 20, then 19 at release    20
maduraite_fe   all        26 of 30 28                        28
maduraite_fe   control    14 of 20 19                        19
============== ========== ======== ========================= =============

Coverage of the top passes at 99.57 % of lines (1,621 of 1,628) and 99.52 % of branches (615 of
618), against 99.6 % and 99.0 % before. The branches not reached are an unaligned APB address
(``rtl/fe_ctl_apb.sv:75``), an APB access refused while the core is not running
(``rtl/fe_ctl_apb.sv:109``) and the default read value of ``rtl/fe_ctl_regs.sv:348``.

The four survivors cannot be seen at the ports of ``maduraite_fe``, for the reasons worked in the
first of those records. The RTL of the lines concerned has not changed since.

- Slice 25, ``rtl/fe_bank.sv:468``, ``compare_vid`` never reset. It is loaded by the compare stage's
  gated clock whenever ``capture_valid`` is high, the same edge that sets ``compare_valid`` (line 397),
  and reaches the answer only while ``brsp_valid`` is low, which the crossbar's answer register ignores.
- Top 7, ``rtl/fe_bank.sv:368``, ``capture_paired`` of slice 2 never reset, and top 27,
  ``rtl/fe_sync.sv:14``, the second stage of the APB request synchronizer never reset. Both are loaded
  on every ``clk`` edge from a register that is held at 0 in reset (``rtl/fe_bank.sv:395``,
  ``rtl/fe_sync.sv:20``), so the first edge of a reset of the minimum length clears them.
- Top 99, ``rtl/fe_bank.sv:694``, ``ctl_mgmt_rdata`` of slice 2 loaded in every cycle. A read's data is
  unchanged, and the answer to a write, which changes, is not taken into ``FDB_DATA`` (lines 311 to
  313 of ``rtl/fe_ctl_regs.sv``).

The top's draw set aside mutants 96 and 97 (a RAM's idle pins), and the slice's set aside mutant 8
(a clock gate's test pin). The top's run took 800 s and the slice's 251 s.

Not checked
-----------

The scan shift was run on the RTL alone. The netlists of f603f6d were not built here, so gate-level
simulation of the mbist run, where the shift reaches every chain, was not run, and neither was the
slice's coverage check. The specification's data path table and the interface description (Normal
operation) still give 11 cycles for every bank, and the twelve-run limit left no room for a run of
its own, so the new checks sit in the latency, mbist, core_reset and stall runs. The figure
``bench_latency_cycles`` moved from 11 to 12 with the crossbar, against 11 in ``runs/signoff.csv``,
and the new latency figures are not in that file.