Three RTL mends and the revision ties held at their gates, signed off at both levels
====================================================================================

Three faults of the baseline's RTL (record r35) were mended at their causes, each with a bench check
that fails on the baseline's RTL, and the top's qualified crossing was narrowed to the registers that
cross that way. The revision tie pairs, which the baseline's layouts with release 1.2's pins had
left up to 16.1 um from their gates, are held within 4.1 um. Both levels were laid out again and
signed off from a clean clone of commit 0b668d5. The e3f4399 column's clock slew and IR drop were
not recorded in record r35 ("none" below).

Mends
-----

- A flush request that reached a bank just after its sweep had ended left entries of the earlier
  request's ports. The new request replaced ``flush_mask`` while the sweep's last steps were still in
  the read, capture and compare stages, and the compare took the live mask. Each step now carries
  its ports down the pipeline (``fe_bank_engine``, ``fe_bank``). The step issued in a join cycle is
  the first of the joined sweep, which ends just before it, so it takes the joined ports too.
  ``bank_epoch``, ``step_bucket``, ``sweep_end``, the aging state and the pace are used at issue or
  by learns only and were left as they are.
- A management access waited for a port cycle with no lookup, without bound, so an FDB or VLAN
  command kept PREADY low for as long as the traffic lasted. After 16 cycles of waiting it now goes
  ahead of the lookups (``fe_bank``, behind only a sweep step that is behind its pace, and
  ``fe_vlan_stage``). Held lookups stay in their queues with their credits. The worst wait is 31
  cycles at a bank, from an exhaustive model of the issue rules (behind steps take two of every five
  slots and their writes two more, and a step in flight on the access's own bucket costs five
  cycles at most twice), and 16 at a VLAN SRAM. An FDB command takes 55 ``pclk`` cycles alone,
  most of them on the serial management link, so the interface gives 68 for FDB_CMD and 16 for
  VLAN_CMD, with three cycles for the synchronizers' phase.
- A ``clk``-register read cut by a core reset after the acknowledge had risen, but before ``pclk``
  saw the reset, ended OKAY with 0, because ``rst_n`` cleared the answer registers at once. They
  are no longer reset (``fe_ctl_regs``), so such a read ends with the answer given.
- The top's qualified crossing named ``u_control.u_regs.*``, about 400 flops, with a reason true of
  the answer registers alone. It now names the request's address, direction and write data and the
  answer's read data and refusal, in both top configurations. The crossing check passed on the
  baseline's netlist with the narrowed entry before the RTL changed, and passes at sign-off.

Bench checks
------------

Each check was run on the baseline's RTL (commit 575d54a, whose ``rtl/`` is c73ed6a's) with the
bench of 648c588, and each failed for its own reason::

  BENCH FAIL ... station of port 0 in bank 0 bucket 254 found after its flush, with the flush of port 1 requested 638 cycles after it: da_hit 1 da_port 0
  BENCH FAIL ... FDB read of bank 2 under traffic still waited after 69 pclk cycles, 68 allowed; with the traffic stopped it ended after 126
  BENCH FAIL ... VLAN write to memory 3 under traffic still waited after 17 pclk cycles, 16 allowed; with the traffic stopped it ended after 28
  BENCH FAIL ... read of 01c with a core reset falling 40.0 ns before PREADY ended OKAY with 00000000
  BENCH FAIL ... read of 008 with a core reset falling 40.0 ns before PREADY ended OKAY with 00000000

The other nine runs passed there, and all twelve pass on the mended RTL. Each fault was then planted
again in the mended RTL, one at a time, and the run that carries its check failed: the compare
given the engine's current ports (flush_join), the bank's and the VLAN stage's wait flag never set
(stall, once each), and the answer registers cleared by ``rst_n`` (core_reset).

A fifth plant, the join cycle's step given only the earlier ports, passed every run. The
flush_join run now also joins a sweep of bank 0 for port 0 with a flush of port 1 at four
consecutive cycles over port-1 stations in buckets 0 to 63 (commit 0b668d5). That plant then leaves
the station of bucket 40 or 41 at two of the four joins, and the mended RTL passes.

Under load the mended RTL gives::

  table commands under load, pclk cycles from the access phase to PREADY: FDB read 61 (alone 55, bound 68), VLAN write 13 (alone 8, bound 16)

The twelve runs now take 41 s in sign-off's simulator, and its bench check notes that over 40 s
slows the gate simulation and mutant checks. It passes.

Revision ties
-------------

On the layouts of e3f4399, rebuilt here from c73ed6a (final DEFs byte for byte those of record r35's
e3f4399 build), the read gates of ID bits 3, 5 and 7 (``sg13g2_inv_1``) stood 7.7 to 11.5 um from
where placement had left them beside their tie pairs. The legalization of later stages had moved
them, so the pairs stood 10.5 to 16.1 um away. ``revision_settle`` now fixes each gate with its
pair and keeps repair off it (commit 575d54a). The top's flow at 3026e24 then put every pair within
4.1 um of its gate, and the spare report passed. The slice has no revision field, and its layout
was unchanged.

Release build
-------------

``make signoff`` was run from a clean clone of commit 0b668d5 with an empty build folder and
``SIGNOFF_FLAGS="-j 8 --record"``::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

The run took 169 minutes, and every project check passed: floorplan and chains (8 a slice of at
most 847 flops, 12 of the top's own of at most 729), scan shift through all 44 chains, four-state
outputs after reset, the bench's twelve runs in the four-state simulator with the occupancy probe
and the tag check, flat timing, SRAM path margin (0.549 ns at worst), clock slew (0.220 ns at slow,
0.135 ns at fast), TopMetal2 spacing, IR share and the spare report (revision ties within 4.1 um).

Afterwards, on the same build, each level's release bars in a folder of its own (20 and 30
minutes)::

  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt                  (--release)

CI (``.ci/run``, ``make ci``) passed 10 of 10 steps in a clean clone of 0b668d5 with an empty HOME
(3,204 s, run at a lower priority beside the release run), and again at 55906e8, which adds this
record and the documents (2,439 s). Both runs' final DEFs are those of the release run.

Both levels keep release 1.2's outline, and the PINS sections of both final DEFs (598 and 989 pins)
are byte for byte those of the rebuilt e3f4399 layouts, which record r35 found equal to release 1.2's.

===================================== ============ ============ ============ ============
Figure                                Release 1.3  Baseline     e3f4399      This build
                                                   (r35)        (r35)
===================================== ============ ============ ============ ============
commit                                69941aa      d217533      e3f4399      0b668d5
sign-off, slice / top                 28 / 31      28 / 31      28 / 31      28 / 31
cells synthesized, slice / top        22,813 /     22,542 /     22,542 /     22,597 /
                                      21,974       21,723       21,723       21,716
setup slack, slice / top (ns)         +0.197 /     +0.193 /     +0.212 /     +0.199 /
                                      +0.186       +0.193       +0.194       +0.285
hold slack, slice / top (ns)          +0.040 /     +0.042 /     +0.045 /     +0.047 /
                                      +0.075       +0.061       +0.074       +0.068
flat timing, setup / hold (ns)        +0.217 /     +0.230 /     +0.239 /     +0.256 /
                                      +0.075       +0.061       +0.074       +0.068
clock slew at slow (ns)               0.204        0.226        none         0.220
IR drop, slice / top (%)              0.079 /      0.072 /      none         0.077 /
                                      0.109        0.115                     0.115
power at typical, slice / die (mW)    28.46 /      27.93 /      28.37 /      28.25 /
                                      162.78       161.22       161.76       161.02
revision ties from their gates (um)   4.3          6.0          16.1         4.1
pins at release 1.2's places          all          moved        all          all
===================================== ============ ============ ============ ============

Setup, hold and flat timing are within 0.03 ns of release 1.3's or better at both levels; the top's
hold is 0.007 ns lower. The top's setup is 0.09 ns above the baseline's. Its flow changed only by the
fixed revision gates, so the gain comes with the new netlist and its placement, not from a setting.

Not run or left open
--------------------

- ``make handoff`` and ``make handoff-timing`` were run on the release build afterwards. The top's
  model agrees with the top within 0.009 ns, but the slice's does not::

    FAIL slow: breq input hold slack is -0.904 ns in the model against -0.958 ns in the block
    largest difference of model against block: +0.054 ns (tolerance 0.020 ns)

  The worst input is ``breq_mac[15]``, which reaches the bank's queue and read-stage registers
  through ``rebuffer193`` (``sg13g2_buf_4``), a hold buffer and ``rebuffer194``; at typical the
  difference is 0.024 ns. Its pin is on the east edge (x = 2,966.5 um), and ``rebuffer193`` stands
  at x = 2,000.6 um, so the input drives about 966 um of wire before its first buffer. That long
  input net is the likely cause of the model's difference; it was not confirmed. The same targets on the rebuilt e3f4399 layouts passed (+0.006 ns at
  most), so the difference comes with this layout's buffer tree on the ``breq`` inputs, not with a
  setting. Flat timing of both extracted netlists, which does not use the models, meets hold with
  +0.068 ns. The baseline is not handed off, and the check is not part of ``make signoff``; its
  cause in the model writer is left to release 1.4.
- The pin table that ``make integration-tables`` writes from this build equals the committed one.
  Its clock insertion, scan chain and spare tables differ (two more flops a slice chain, the new
  spare group positions); the committed tables describe release 1.3 and 1.3.1, which chip
  integration takes, and were left as they are.

- The flow against sign-off comparison of record r35 was not run again on these layouts.
- The top's mutant check leaves one new survivor: a wait counter that starts at 4 instead of 0
  after an access (``u_bank.mgmt_wait``), so that the access goes first after 12 cycles instead of
  16. The bench checks the bound on the whole command, which holds either way, and no port shows
  the four cycles. The earlier survivors remain (``compare_vid`` in the slice, the request
  synchronizer's second stage and the management read data loaded in every cycle at the top).
