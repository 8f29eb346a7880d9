Release 1.3: spare groups and a metal revision field
====================================================

This record gives the first build of release 1.3, at commit 19abb16. It moved 410 of the top's pins
from release 1.2's places and is withdrawn: record r34 rebuilt release 1.3 with release 1.2's pins and
gives its figures. The figures below remain those of the first build. Its sentence that each tie pair
of the revision field stands within 4.8 um of its gate held for the tie that drives each bit; the open
tie of a pair stood up to 18.2 um away, as the spare check of record r34 finds.

Release 1.3 keeps the function, pins and outline of release 1.2 and adds to the base layers of both
levels the spare groups and the revision field of the specification (Spare cells and revision field).
It is built from commit 19abb16, which is commit 9d5a2d8 with the top's block-pin antenna step of
commit fe74bb5 on main, and which main's history keeps through a merge.

``make signoff`` was run from a fresh clone of commit 4dcfc93 (its Makefile differs from 9d5a2d8's
only in when stages are redone), with an empty build folder, eight threads and
``SIGNOFF_FLAGS="-j 8 --record"``. The clone lay in the project's parent folder, so the lock was
compared. The slice passed, and the top failed one check::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  FAIL  antenna      0 of 1 items passed, 62 s
          fail nets: 1 nets break an antenna rule: net706 on Metal3 at u_slice3/res_ready (ratio 290.25, at most 200.00)
  SIGNOFF FAIL maduraite_fe (not signed off): 30 passed; failed: antenna; not applicable: frozen, rebuilt, record

Antenna at a block pin
----------------------

``net706`` runs 156 um on Metal3 from a repair buffer in the spine to the slice's ``res_ready`` pin.
The route stage's diode stands beside the pin and joins the net below Metal3, and the layout tool's own
check found no violation in any round. The open checker, run on the same DEF outside the flow, gives
the violation that sign-off gives: it credits the diode to the cells' gates but not to the block pin,
whose gate area the abstract gives on Metal3. The layout tool's check was therefore seen to pass a net
that sign-off fails, and the open checker stands in for it at the top's block pins. After the last
antenna round the route stage writes the DEF, runs the open checker on it, and gives each block pin
over the ratio a buffer of its own beside the pin, after which the net is routed again
(``flow/block_antennas.tcl``). One buffer went in, and the second check found none. Only the top's
layout changed. The slice's final DEF is byte for byte that of the first run (SHA-256 0b8b6e30...).

The clone was moved to 19abb16, which rebuilt the top (the slice's stages were redone with the same
results), and the top's whole sign-off was run again with ``--record``::

  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed, 1782 s

The drc check ran with the kit's extra rules at both levels. The slice's pass of the first run stands
for the same slice layout, and the top's levels check found that run.

Spares and revision field
-------------------------

The spare report on the final layouts (``make spares``)::

  fe_slice      region  logic  groups spares area_um2 farthest_um
                bank band   11972   8    136    2235   143.5
                east region 21971  16    272    4471   144.2
                spare cells 408 of 34351 cells (1.19 %)
  maduraite_fe  band        11629   6    102    1677   142.0
                port column   582   8    136    2235   126.5
                spine       14507  12    204    3353   148.2
                strip        8166  12    204    3353   136.9
                spare cells 646 of 35530 cells (1.82 %)

The top's 38 groups are 2.9 % of its 21,974 synthesized cells, above the plan's 2 %, because the port
column, the strip and the spine are long and narrow. The floorplan check's utilization with the spares
added is 63.29 % for the slice (62.57 % and 6,706 um2 over 935,213 um2 of free rows) and 62.36 % for
the top (61.36 % and 10,618 um2 over 1,060,641 um2), within one point of 63 % and 62 %. The scan
check counts 48 spare flops in the slice and 76 at the top, on no chain. Each tie pair of the revision
field stands within 4.8 um of the read multiplexer's gate that its bit drives.

The first build also showed that the Makefile did not redo placement when only the spare script
changed: a placed slice with the spare ties of an earlier draft stood until commit 9d5a2d8 added the
spare and revision scripts to the stages' inputs. Both release runs began with empty build folders.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (record r31, a452321)
     - release 1.3 (19abb16)
   * - setup, slice / top at sign-off
     - +0.188 / +0.017 ns
     - +0.197 / +0.049 ns
   * - hold, slice / top at sign-off
     - +0.031 / +0.070 ns
     - +0.040 / +0.061 ns
   * - cells at sign-off, slice / top (synthesized)
     - 22,813 / 21,702
     - 22,813 / 21,974, and 408 / 646 spare cells
   * - cell area, slice / top
     - 731,591 / 847,457 um2
     - 740,482 / 857,914 um2
   * - utilization at the floorplan, slice / top
     - 62.57 / 61.24 %
     - 62.57 / 61.36 %, with spares 63.29 / 62.36 %
   * - power on the workload (typical), slice / top
     - 28.18 / 160.07 mW
     - 28.46 / 162.68 mW
   * - IR drop, slice / top
     - 0.079 / 0.134 %
     - 0.079 / 0.125 %
   * - die
     - 3,226.56 x 2,154.60 um
     - the same

Pins against release 1.2
------------------------

The slice's pins are those of release 1.2: its floorplan, built again from commit a452321, has the same
PINS section byte for byte, and the slice's netlist and floorplan scripts are unchanged. Its abstract
differs inside the 3 um strip along the edge, where it keeps the shapes of the routed stubs at each pin,
and in the antenna figures of the pins.

The top's pins are not. Of its 987 pins, 410 moved along their edges: every pin that the floorplan's pin
placer sets (the result ports, APB, OAM, clocks, resets, scan and memory-test ports), while the
descriptor pins, which the floorplan sets level with the slices' own, stayed. The pin placer reads the
netlist, and the revision field gives the top's netlist its tie cells and the read multiplexer's gates
that the constant ID had folded away. The regenerated pin table of the integration notes shows the
moves on the north, east and south edges, on the same layers. This misses the requirement that release
1.3 keep every pin of release 1.2; chip integration must take the top's pin table and abstract again.
The fix is to set the top's pins from a committed list at release 1.2's positions, which would need a
new release; it is listed in signoff/pending and in the README.

Release bars, project checks and hand-off
-----------------------------------------

On the same build, with the release bars and their own output folders::

  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (868 s)
  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt                       (1,631 s)

Every project check passed on this build (``make check-floorplan scan-sim xprop bench-four-state
flat-timing sram-slack clock-slew tm2-spacing ir-share spares power-corners``, 1,962 s)::

  func/slow_1p08V_125C: worst setup slack 0.109 ns, worst hold slack 0.224 ns
  func/fast_1p32V_m40C: worst setup slack 1.297 ns, worst hold slack 0.061 ns
  func/slow_1p08V_125C: 54213 clock network pins, worst slew 0.211 ns at clkbuf_leaf_13_clock_spine3_5_1_net/A, limit 0.25
  ok   func/slow_1p08V_125C: setup slack out SRAMs 0.613 ns at u_vlan.read_capture[255]$_DFF_PP0_/D, bound 0.200
  ok   levels together: 0.204%, limit 3.00%
  tm2-spacing maduraite_fe: 72 TopMetal2 shapes, 72 wider than 5.0 um, 0 close pairs
  power fe_slice slow total_mw 23.744    typ total_mw 28.586
  power maduraite_fe slow total_mw 37.716    typ total_mw 46.526

With the top's own figures and four slices, the die takes about 132.7 mW at slow and 160.9 mW at
typical on the sustained workload (release 1.2: 130.8 and 158.3 mW), an estimate.

``make handoff handoff-check mbist-sim`` passed on the build in 471 s: the abstracts place and route
to their ports, each timing model agrees with its own block, and the memory test takes 5,127 cycles
on both final netlists and finds its planted stuck and bridged cells. The integration tables were
written from the build by ``scripts/integration_tables.py``; their pin table is the subject of the
section above, and they gain the spare groups' positions.

Not run or not checked: the kit's density rules and fill, as before; the extra DRC rules under the
release bars, which leave them out of a design of over 10,000 cells (the whole runs above checked them
at both levels); ``make ci`` at the release commit, whose flow and checks the release 1.3.1 runs of
record r33 rebuild from a later commit with the same base layouts.
