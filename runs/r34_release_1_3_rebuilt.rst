Release 1.3 rebuilt with release 1.2's pins, and release 1.3.1 made again on it
================================================================================

The first build of release 1.3 (commit 19abb16, record r32) kept the slice's pins but moved 410 of the
top's 987 signal pins from release 1.2's places: the top's pin placer reads the netlist, and the
revision field had changed it. Release 1.3 must keep every pin of release 1.2, so it was rebuilt with
the pins held, and release 1.3.1 was made again on the rebuilt base with the same patch. Both releases
are built from commit 69941aa: ``make signoff-base`` gives release 1.3 and ``make signoff`` release
1.3.1. The first build and the change first made on it (commit f837ada, record r33) are withdrawn.

What changed
------------

- ``flow/maduraite_fe_pins.txt`` lists the 467 pins that the top's pin placer set in release 1.2 (status
  PLACED), with layer, centre and size, as ``scripts/pin_list.py`` wrote it from release 1.2's final
  DEF (SHA-256 1b2a7428..., the DEF of record r31). The floorplan sets each of them with
  ``place_pin -placed_status`` in place of the pin placer, and fails on a port that the list leaves
  out. The 520 descriptor pins are set level with the slices' own pins, as before. The rebuilt top's
  989 pins, supplies included, are those of release 1.2's DEF, entry for entry.
- The floorplan check compares each listed pin with its place, and fails on release 1.3's first build
  (410 pins away) and on the case in ``tests/cases`` with one pin a track off.
- With the pins held, the legalizer left the open tie of ID[0] 50.3 um from its gate, and the top's
  metal change then routed its strap through Via3 and Metal4, which the frozen check holds (a trial on
  the working tree: ``fail layer/Via3: 1 changes: _15032_``). The placement now fixes each tie pair of
  the revision field at the nearest place within three rows and 10 um of its gate, once the placement
  is legal, and legalizes again around it. The pairs stand at most 4.3 um from their gates.
- The spare check now also judges the revision field: eight pairs, each tie within 10 um of the gate
  that its bit drives. The first build of release 1.3 fails it: its driving ties stood within 4.6 um,
  as record r32 gave, but the open tie of bits 2, 4, 5 and 6 stood 10.1 to 18.2 um away.
- The slice's layout did not change: its final DEF is byte for byte that of record r32 (SHA-256
  0b8b6e30...), and its changed layout that of record r33 (da0be056...).

Pins
----

The PINS sections of the top's final DEF and of release 1.2's were compared entry by entry (name, net,
layer, shape, place, orientation and status): 989 of 989 are equal. The first build of release 1.3
differs from release 1.2 in 410. The integration notes' table "Pins by edge", written by ``make
integration-tables`` from the release build, is line for line the table that the same script writes
from release 1.2's final DEF and hand-off netlists. The table committed with release 1.2 itself was
older: it had been written from release 1.1's layout (a die of 2,991.36 x 1,995.84 um) and was not
written again for release 1.2.

Spare groups and revision field
-------------------------------

The spare report on the final layouts (``make spares``), with the first build's figures (record r32)
for the top; the slice's are those of record r32::

  fe_slice      region      logic  groups spares area_um2 farthest_um
                bank band   11972   8    136    2235   143.5
                east region 21971  16    272    4471   144.2
                spare cells 408 of 34351 cells (1.19 %), 1.8 % of its 22,813 synthesized cells
  maduraite_fe  region      logic  groups spares area_um2 farthest_um   first build
                band        12079   6    102    1677   142.3           142.0
                port column   584   8    136    2235   128.0           126.5
                spine       14239  12    204    3353   149.5           148.2
                strip        7978  12    204    3353   137.1           136.9
                spare cells 646 of 35526 cells (1.82 %), 2.9 % of its 21,974 synthesized cells
                revision field: 8 tie pairs, each at most 4.3 um from the gate that it drives

The groups' centres lie within 9.3 um of the first build's (3.0 um on average), since their cells are
legalized round the lattice points among other logic; the logic moved with the pins, and the farthest
logic cell of the spine is now 149.5 um from a group, within the plan's about 150 um. Utilization at the
floorplan is unchanged: 62.57 % (slice) and 61.36 % (top) before the spares, 63.29 % and 62.36 % with
them.

Release run
-----------

``make signoff`` was run from a fresh clone of commit 69941aa with an empty build folder and
``SIGNOFF_FLAGS="-j 8 --record"``, beside CI's run in another clone. It rebuilt release 1.3 and found its
final DEFs to be those that ``eco/base_layouts.txt`` records (the slice's is that of record r32), made the
change, and signed off the changed layouts::

  base fe_slice/final.def: release 1.3's layout
  base maduraite_fe/final.def: release 1.3's layout
  SIGNOFF PASS fe_slice_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe_eco: 32 passed; not applicable: rebuilt, record
  PASS  frozen       7 of 7 items passed      (fe_slice_eco)
  PASS  frozen      11 of 11 items passed     (maduraite_fe_eco: base layers, pins, outline, Via3 and up)

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
17 (slice, as in record r33) and 2 (top: ``_08471_`` and ``_15032_``, against 7 on the first build).
Every project check then passed on the changed layouts: scan shift through the 8 chains of a slice and
the 44 of the die, the four-state runs, flat timing (setup +0.217 ns, hold +0.075 ns), SRAM margin
0.617 ns, clock slew 0.204 ns at slow and 0.145 ns at fast, TopMetal2 spacing, IR share (0.079 % and
0.109 %), and the spare report (5 of the slice's spare cells in use, the revision ties within 4.3 um).
The mask report::

  fe_slice      Metal1 to Metal5, Via1 to Via4 change (as in record r33)
  maduraite_fe  Metal1 2/2, Metal2 6/6, Metal3 3/3, Via1 2/2, Via2 2/2 shapes removed/added; no other layer

The whole run took 7,504 s, longer than record r33's 6,066 s, since CI shared the machine for its
first 39 minutes. With the release bars, on the same build::

  SIGNOFF PASS maduraite_fe_eco: 33 passed; not applicable: rebuilt      (1,798 s)

Release 1.3 was then signed off on the same build, as ``make signoff-base`` does, with each whole run
on its own and ``--record``::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record   (2,286 s)
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record                      (2,834 s)

With the release bars::

  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt

The slice's release bars were not run again at either release: its layouts, RTL, bench and
configurations are byte for byte those of records r32 and r33, where they passed with 29 and 30 checks.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (record r31)
     - first build of 1.3 (record r32)
     - release 1.3
     - release 1.3.1
   * - setup slack at sign-off, slice / top
     - +0.188 / +0.017 ns
     - +0.197 / +0.049 ns
     - +0.197 / +0.186 ns
     - +0.196 / +0.186 ns
   * - hold slack at sign-off, slice / top
     - +0.031 / +0.070 ns
     - +0.040 / +0.061 ns
     - +0.040 / +0.075 ns
     - +0.042 / +0.075 ns
   * - flat timing, setup / hold
     - +0.097 / +0.070 ns
     - +0.109 / +0.061 ns
     - +0.217 / +0.075 ns
     - +0.217 / +0.075 ns
   * - the flow's setup, slice / top
     -
     - +0.104 / +0.011 ns (final stage)
     - +0.104 / +0.091 ns (final stage)
     - +0.088 / +0.090 ns (patch and final stage)
   * - power on the workload at sign-off (typical), slice / top
     - 28.18 / 160.07 mW
     - 28.46 / 162.68 mW
     - 28.46 / 162.78 mW
     - 28.46 / 162.78 mW
   * - cells placed, slice / top
     -
     - 34,355 / 38,589
     - 34,355 / 38,539
     - the same, 5 spare cells of the slice in use
   * - pins against release 1.2, slice / top
     -
     - 0 / 410 moved
     - 0 / 0 moved
     - 0 / 0 moved

The top's setup at sign-off rose from +0.049 to +0.186 ns with the pins at release 1.2's places and the
tie pairs fixed; the top is above 1.2's +0.017 ns and the slice's hold above +0.031 ns, as the release
asks. No cell was resized and no buffer added by the change: its timing comes from the slice's five
spare gates, the top's restrapped tie and their wires, and sign-off's worst slacks of the top did not
move.

Hand-off and CI
---------------

``make ci`` passed its 13 steps in a fresh clone of commit 69941aa with an empty home folder in 2,319
s, among them the comparison of the rebuilt base, the change with its frozen check and equivalence at
both levels, the floorplan check with the listed pins, and ``make check-cases`` with the new bad cases
of the pin list and the revision ties. Its final DEFs equal those of the release run: base 0b8b6e30...
(slice) and a1df3f28... (top), changed da0be056... (slice) and 67d92af8... (top).

``make eco-handoff eco-handoff-check eco-mbist-sim eco-power-corners eco-integration-tables`` passed on
the release build in 645 s: the changed abstracts place and route to their ports, the timing models
agree with their blocks, the memory test takes 5,127 cycles on both changed netlists and finds the
planted stuck and bridged cells, power at slow and typical is 23.74 and 28.59 mW a slice and 37.75 and
46.60 mW for the top's own cells, and the integration tables were written from the changed layouts.
Their pin table is line for line the one written from release 1.2's layout.

The project's own checks of ``make signoff-base`` then all passed on release 1.3's layouts (2,343 s,
beside the release-bar run): the floorplan check with the listed pins, scan shift through every chain,
the four-state outputs after reset, the bench's 12 runs in the four-state simulator, flat timing
(+0.217 ns setup, +0.075 ns hold), SRAM margin, clock slew (0.204 ns at slow), TopMetal2 spacing, IR share
(0.079 % and 0.109 %) and the spare report with the revision ties within 4.3 um. The hand-off targets of
release 1.3 (``make handoff handoff-check mbist-sim power-corners integration-tables``) then passed on
the release build in 713 s: the abstracts place and route to their ports, the timing models agree with
their blocks, the memory test takes 5,127 cycles and finds the planted cells, power is within 0.002 mW
of release 1.3.1's, and the pin table written from release 1.3's layout is again that of release 1.2.

Not run or not checked: the kit's density rules and fill, as before; the extra DRC rules under the
release bars, which leave them out above 10,000 cells (the whole runs checked them); a test that
observes a spare flop, since none is in use.
