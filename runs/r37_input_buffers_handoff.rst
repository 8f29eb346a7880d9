The slice's input buffers held at their pins, the hand-off timing check passing, both levels signed off
=========================================================================================================

On the layouts of 0b668d5 (record r36) the hand-off timing check failed on the slice's timing model.
Its cause was found in the slice's placement, mended there (commit c7860eb), and both levels were laid
out again once and signed off from a clean clone of c7860eb. The check fails on the layouts of
0b668d5 and passes on those of c7860eb. The RTL, the bench, the constraints and every other stage are
as at 0b668d5; the documents' only other change (d56d31d) is the window's stall rule.

Cause
-----

Before the mend, ``make handoff-timing`` on the release build of 0b668d5 (record r36) gave::

  FAIL slow: breq input hold slack is -0.904 ns in the model against -0.958 ns in the block
  FAIL typ: breq input hold slack is -0.767 ns in the model against -0.791 ns in the block
  largest difference of model against block: +0.054 ns (tolerance 0.020 ns)
  HANDOFF TIMING FAIL

Both sides of that check, timed again at slow from the hand-off views of 0b668d5, show where the
difference comes from. The check's constraints drive each input with an ``sg13g2_buf_4``.

- In the block, ``breq_mac[15]``'s pin drives 0.199 pF: its net runs from the east edge
  (x = 2,966.5 um) to ``rebuffer193``, a ``sg13g2_buf_4`` at x = 2,000.6 um. The port's driver
  takes 0.232 ns, and the distributed wire slows the edge from 0.267 ns at the pin to 0.334 ns at
  the buffer, which then takes 0.347 ns. Hold slack -0.958 ns.
- In the model, the same pin is one lumped capacitance of 0.1996 pF with a hold arc looked up at
  the pin's edge of 0.267 ns. The port's driver takes 0.193 ns, 0.039 ns less than in the block,
  and the arc asks 0.093 ns less than the block's clock, hold and path from the pin together.
  Hold slack -0.904 ns, 0.054 ns better than the block's.

A timing model cannot hold a millimetre of wire behind its pin, so the fault lay in the layout: an
input must drive only a short net to a buffer at its pin. The slice's placement log showed how the
far buffers came. Timing-driven global placement had already buffered 14 input nets where their
loads lie, and ``buffer_ports`` keeps such a lone repeater as the port's buffer wherever it
stands. Setup and hold repair could also still buffer a port's net. Before the mend, the inputs'
first cells stood up to 982 um from their pins (slice final DEF of 0b668d5)::

  breq_mac[15]    982.3 um   rebuffer193 (sg13g2_buf_4)
  desc_data[114]  938.8 um   rebuffer9007
  desc_data[123]  868.3 um   rebuffer9009
  desc_data[78]   736.4 um   rebuffer9010
  desc_data[122]  563.6 um   rebuffer9008
  scan_in[1]      341.3 um   rebuffer7746
  xreq_credit[2]  289.0 um   hold15259
  xreq_credit[0]  244.9 um   hold15258

Only the ``breq`` group's worst input broke the tolerance; the same fault stood on the other inputs
above, whose groups' worst paths start elsewhere.

Mend
----

Slice placement (``flow/place.tcl``, commit c7860eb): after ``buffer_ports``, each input whose net
has no ``sg13g2_buf_2`` of its own within 10 um of its pin gets one there (``port_buffer_*``). Every
input's buffer is then legalized once, fixed, and kept out of repair with its port net, so repairs
buffer behind it. In the slice's flow::

  input buffers held at their pins: 388, 14 of them added (breq_mac[15] desc_data[114] desc_data[122] desc_data[123] desc_data[78] rst_n scan_in[1] vrsp_record[34] vrsp_record[35] vrsp_record[47] vrsp_record[48] vrsp_record[8] xreq_credit[0] xreq_credit[2]); farthest 25.4 um from its pin

The top's flow was not changed: every top port already has a buffer of its own at its pin, or in
the port column beside it, held in the same way.

Release build
-------------

``make signoff`` was run from a clean clone of commit c7860eb with an empty build folder and
``SIGNOFF_FLAGS="-j 8 --record"`` (143 minutes)::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

Every project check passed: floorplan and chains, scan shift through all 44 chains, four-state
outputs after reset, the bench's twelve runs in the four-state simulator with the occupancy probe
and the tag check, flat timing, SRAM path margin (0.536 ns at worst, slice read data into
``capture_data[191]``), clock slew (0.213 ns at slow, 0.152 ns at fast), TopMetal2 spacing, IR
share (0.080 % and 0.120 %) and the spare report (revision ties within 4.1 um). Sign-off's bench
check gave no note on the runs' time in this run.

Afterwards, on the same build, ``make handoff handoff-timing`` passed at both levels::

  fe_slice:      largest difference of model against block: -0.019 ns (tolerance 0.020 ns)
                 HANDOFF TIMING PASS
  maduraite_fe:  largest difference of model against block: -0.008 ns (tolerance 0.020 ns)
                 HANDOFF TIMING PASS

The ``breq`` inputs' hold differs by +0.000, -0.001 and -0.001 ns at slow, typical and fast. No
model reads more slack than its block by over 0.002 ns. The slice model's largest difference is the
``ctl`` inputs' hold at slow, 0.019 ns below the block's (0.023 ns in record r36): the model's worst
there is ``ctl_flush_valid``, whose net is short (5 fF), at -0.872 ns against the block's -0.84 ns on
that input, so the model costs the chip a little margin there. Its cause was not looked into.

CI (``.ci/run``, ``make ci``) passed 10 of 10 steps in a clean clone of c7860eb with an empty HOME
(2,245 s, run at a lower priority beside the release run). Both levels' final DEFs equal the
release run's (slice 012631a6..., top 3ca8f865...). CI passed again at 9791854, which adds this
record and the documents (10 of 10, 2,075 s, the same final DEFs). The slice's final DEF is also byte for byte that
of the first build of the mend, which began from the synthesis and floorplan of record r36's build.

Then ``make handoff-check mbist-sim integration-tables`` passed on the same build: both abstracts
place and route to their ports, the timing models agree as above, and the memory test takes 5,127
cycles on both final netlists and finds the planted stuck and bridged cells. The pin table that
``make integration-tables`` writes from this build equals the committed one. Its clock insertion,
scan chain and spare tables differ (two more flops in each slice chain, the new spare group
positions); the committed tables describe releases 1.3 and 1.3.1, which chip integration takes,
and were left as they are.

Each level's release bars, in a folder of its own, one after the other::

  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release, 20 min)
  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt                  (--release, 34 min)

Both levels keep release 1.2's outline, and the PINS sections of both final DEFs (598 and 989 pins)
are byte for byte those of record r36.

===================================== ============ ============ ============
Figure                                Release 1.3  0b668d5      This build
                                                   (r36)        (c7860eb)
===================================== ============ ============ ============
sign-off, slice / top                 28 / 31      28 / 31      28 / 31
setup slack, slice / top (ns)         +0.197 /     +0.199 /     +0.202 /
                                      +0.186       +0.285       +0.222
hold slack, slice / top (ns)          +0.040 /     +0.047 /     +0.042 /
                                      +0.075       +0.068       +0.066
flat timing, setup / hold (ns)        +0.217 /     +0.256 /     +0.244 /
                                      +0.075       +0.068       +0.066
clock slew at slow (ns)               0.204        0.220        0.213
IR drop, slice / top (%)              0.079 /      0.077 /      0.080 /
                                      0.109        0.115        0.120
power at typical, slice / die (mW)    28.46 /      28.25 /      29.03 /
                                      162.78       161.02       163.99
slice cells placed, without fill      not counted  33,725       33,859
hand-off timing, largest model        passed (r34) +0.054       +0.002
over block (ns)                                    (FAIL)
===================================== ============ ============ ============

Setup, hold and flat timing are within 0.03 ns of release 1.3's or better at both levels; the top's
hold and the flat hold are 0.009 ns lower.

The slice draws 0.78 mW more at typical on the workload, and the die 2.97 mW more. Grouped by
instance name, most of it is in the slice's clock tree (7.84 mW to 8.44 mW, with 29 more cells
whose names mark them as the tree's); the held input buffers and the 14 added ones draw 0.019 mW.
The slice's new placement builds a different tree. Why it costs more was not looked into; the power
tables and the plan for release 1.4 stay those of records r36 and r35.

Not run or left open
--------------------

- ``make power-corners`` was not run on this build.
- The flow against sign-off comparison of record r35 was not run again.
- The power tables and workload activity (``make power-tables``, ``make power-activity``) were not
  written again from this build.
- The surviving mutants are those of record r36: ``compare_vid`` in the slice, the request
  synchronizer's second stage, the management read data loaded in every cycle and the bank's
  management wait counter restarting at 4 at the top.
