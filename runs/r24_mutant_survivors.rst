Mutant survivors at a window of 32 entries
==========================================

After ``REORDER_DEPTH`` was raised from 16 to 32 (commit 36a0deb), the mutant check was run alone on
both levels with ``signoff run signoff/fe_slice.toml --only mutants -j 4`` and the same for
``signoff/maduraite_fe.toml``. Both levels passed their bars, but five mutants survived::

  fe_slice      PASS  mutants      2 of 2 items passed, 175 s
    survivor 17 (all): rtl/fe_bank.sv:710: u_bank.capture_epoch[1] inverted as the condition of
      'bank_learn_epochs[capture_epoch] = 1'b1', in the logic of u_bank.bank_learn_epochs
    survivor 25 (all): rtl/fe_bank.sv:468: u_bank.compare_vid is never reset
  maduraite_fe  PASS  mutants      2 of 2 items passed, 716 s
    survivor 7 (all): rtl/fe_bank.sv:368: u_slice2.u_bank.capture_paired is never reset
    survivor 27 (all): rtl/fe_sync.sv:14: u_control.u_regs.u_request_sync.stage2 is never reset
    survivor 99 (control): rtl/fe_bank.sv:694: 'compare_valid && compare_kind == OP_READ' stuck at 1
      as the condition of 'ctl_mgmt_rdata <= mgmt_rdata;', in the logic of u_slice2.u_bank.ctl_mgmt_rdata

The draw moved with the wider tag. Of the survivors of the 16-entry design, the capture epoch
(now 17) and the lost resets of ``compare_vid``, ``capture_paired`` and the request synchronizer's
second stage were drawn again, and ``ctl_mgmt_rdata`` was drawn in another slice (now 99). The
stuck ``send_new`` of ``xreq_epoch`` and the lost reset of ``read_vid`` were not drawn. Neither could
show at the top's ports: the epoch of a lookup request is read by nothing, since the crossbar and the
banks report and compare the epochs of learns alone, and ``read_vid`` is loaded on every edge that
takes a request into the read stage.

Epoch of a learn in the capture stage
-------------------------------------

Each bank reports the epochs of the learns in its queues and its three pipeline stages, and the top
issues a flush only when no learn carries the next epoch. Mutant 17 reports a learn in the capture
stage under epoch e+2 instead of e. The missing report of e cannot matter, because that learn is
compared in the next cycle, before an epoch issued on the report can reach the bank. The false
report of e+2 does matter: when e is the epoch before the current one, e+2 is the next one, and the
issue is held back for as long as such learns pass the capture stage. No run of the bench showed
such a delay before.

The new check ``flush_among_stale_learns`` (with ``stale_learn_round``) in the flush_join run holds
learns of the current epoch in the windows of ports 1 to 3 and issues a flush, so that these learns
become stale. When the windows are released they stream into bank 0 faster than it can take them,
the bank drops each of them, and a second flush request arrives among them while port 0 sends new
stations to banks 1 to 3, from six cycles before the request on. The interface description (Where
requests meet) says that a pending mask is issued in the cycle after its request when no learn
carries the next epoch and no issue was made in the previous 8 cycles, so the stream must not move
the issue, and each round must discard as many of the new stations as a round without the stream
(stations read before the issue carry the old epoch and reach their bank after it has moved on). The
round without the stream discards 3 of them, which shows that the stations straddle the issue. The
request meets the stream at eight offsets, because every learn holds the bank's write slot three
cycles after its read, so bank 0 takes learns in bursts with gaps between them, and a request that
falls in a gap is not delayed.

With mutant 17 the bench now fails in the flush_join run, in five of the eight rounds with seed 1::

  BENCH FAIL 114167 ns cycle 17839: 6 learns discarded around a flush request among stale learns
    (offset 0), 3 without them

Seeds 2 to 4 pass without the mutant and fail with it in four, five and six rounds. A first version
of the check (commit 5d256c4) held learns in two windows and sent the new stations from two ports.
Bank 0 then often kept up with the stream and took a learn every second cycle, so that a request
falling between two of them was not delayed, and seed 2 caught the mutant in one round only.

Survivors that no output shows
------------------------------

The other four mutants change nothing at the ports of ``maduraite_fe``, which is all that the bench
sees of either level, so no check can be written for them. They stay as survivors, inside the bars.

``compare_vid`` (mutant 25) is loaded by the compare stage's gated clock, whose enable is
``capture_valid`` (``rtl/fe_bank.sv`` lines 425 to 430 and 468 to 483), and ``compare_valid`` is loaded
from ``capture_valid`` on the same edge (line 397). After a reset it therefore holds a request's VID
in every cycle in which the compare stage is valid. Elsewhere the VID reaches only ``brsp_hit``,
``brsp_port``, ``brsp_static`` and ``brsp_age`` while ``brsp_valid`` is low (lines 681 to 684), and
the crossbar's answer register loads those only with ``brsp_valid`` (``rtl/fe_crossbar.sv`` lines 196
to 208). Learn words and write enables use it only in a valid learn.

``capture_paired`` (mutant 7) and the request synchronizer's second stage (mutant 27) are written on
every edge of the ungated ``clk`` from a register that is held at 0 while the reset is low
(``rtl/fe_bank.sv`` lines 368 to 400, ``capture_paired <= read_paired`` at line 395, and
``rtl/fe_sync.sv`` lines 14 to 22, ``stage2 <= stage1``). The first ``clk`` edge inside the reset
clears them. The core reset must be low for at least 32 ``clk`` cycles (interface description,
Minimum reset lengths). ``u_regs`` is reset by the synchronized core reset, which asserts at once
(``rtl/fe_reset_sync.sv`` lines 11 to 22), and the slices' resets follow it through their retiming
flops (``rtl/maduraite_fe.sv`` lines 87 to 96). Both registers are therefore 0 when any reset ends.
The sign-off's proof did not settle them, since this holds only for a reset that spans a clock edge,
which the minimum length guarantees.

``ctl_mgmt_rdata`` (mutant 99) is loaded in every cycle instead of only in a management read. In a
read it is loaded on the same edge as ``ctl_mgmt_done`` (``rtl/fe_bank.sv`` lines 686 and 690 to 696),
and the FDB link's receiver takes it only with that pulse (``rtl/fe_mgmt_receiver.sv`` lines 78 and
79), so the read's answer is unchanged. Only the answer to a write changes, from the last read's
data to the written way's old word. The interface description (Management link) says the top discards
that answer, and it does: ``FDB_DATA`` is loaded only when the command was a read
(``rtl/fe_ctl_regs.sv`` line 311). The slice's own ``ctl_mgmt_out`` frame does show it, but no bench
of this project drives a slice alone.

Results
-------

Both levels were run again with the new check (commit b85e0b5). The draws were the same mutants as
before, and only mutant 17 changed its verdict::

  fe_slice      PASS  mutants      2 of 2 items passed, 185 s
    survivor 25 (all): rtl/fe_bank.sv:468: u_bank.compare_vid is never reset
  maduraite_fe  PASS  mutants      2 of 2 items passed, 714 s
    survivors 7, 27 and 99 as before

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Before
     - After
     - Test or reason
   * - slice 17
     - ``rtl/fe_bank.sv:710``, bit 1 of ``capture_epoch`` inverted where ``bank_learn_epochs`` is set
     - survived
     - caught (flush_join)
     - ``flush_among_stale_learns``
   * - slice 25
     - ``rtl/fe_bank.sv:468``, ``compare_vid`` never reset
     - survived
     - survived
     - written before every valid compare, no output
   * - top 7
     - ``rtl/fe_bank.sv:368``, ``u_slice2`` ``capture_paired`` never reset
     - survived
     - survived
     - cleared by the first clock edge of a reset
   * - top 27
     - ``rtl/fe_sync.sv:14``, ``u_regs.u_request_sync.stage2`` never reset
     - survived
     - survived
     - cleared by the first clock edge of a reset
   * - top 99
     - ``rtl/fe_bank.sv:694``, ``u_slice2`` ``ctl_mgmt_rdata`` loaded in every cycle
     - survived
     - survived
     - changes only the write answer, which the top discards

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - Caught before
     - Caught after
   * - ``fe_slice``
     - all modules
     - 26 of 30
     - 28
     - 29
   * - ``fe_slice``
     - control logic
     - 14 of 20
     - 20
     - 20
   * - ``maduraite_fe``
     - all modules
     - 26 of 30
     - 28
     - 28
   * - ``maduraite_fe``
     - control logic
     - 14 of 20
     - 19
     - 19

The new check adds about 4,000 cycles to the flush_join run (115 to 145 us of simulated time), which
now takes about 2 s. ``signoff run signoff/maduraite_fe.toml --only bench,coverage`` passed with the twelve runs
taking 16.5 s together in Verilator, and coverage at 99.6 % of lines and 99.0 % of branches::

  PASS  bench        16 of 16 items passed, 75 s
  PASS  coverage     3 of 3 items passed, 79 s

Not checked: the new check sends its stale learns to bank 0 alone, so the same mutant in another
slice's bank would not be caught; the top's draw contained none. Gate-level simulation of the new
check and the slice's own bench and coverage checks were not run. The four survivors above stay in
the draw with no test, because none of them can be seen at the top's ports.
