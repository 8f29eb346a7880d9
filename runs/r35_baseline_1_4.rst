The baseline of release 1.4: release 1.3.1's function in the sources, signed off, and where its power goes
==========================================================================================================

Release 1.3.1 shipped its function as a patch over release 1.3's sources, so the RTL and bench on
main were not those of the shipped netlist. The baseline of release 1.4 carries that function in
its own sources and is built and signed off from them at release 1.2's outline and pins. Its power
is then taken apart, as the ground of release 1.4's power recovery. The baseline is not a release.

What changed
------------

- ``rtl/`` carries the hairpin filter and ``tb/`` its checks as the metal change's patches gave
  them. The revision field reads 0x40, so ID reads 0x4D46_0140 (minor release 4, metal revision 0),
  and the bench checks it field by field.
- ``make signoff`` signs off the design on main. The metal-change stage (``eco/patch.tcl`` with
  ``eco/patch_edits.tcl``), the configurations ``fe_slice_eco`` and ``maduraite_fe_eco``, the spare
  report and the mask report stay for a later metal change, whose files go in a folder of their own
  (``ECO_CHANGE``, targets ``eco-signoff`` and the ``eco-`` hand-off twins). Release 1.3.1's patch
  files left main; releases 1.3 and 1.3.1 are built from commit 69941aa. ``make check-cases`` has
  a bad case for the stage's edits (a spare output driving a net that has a driver) and one for a
  change's configuration (``scripts/eco_config.py``: a frozen table without the pins, and a budget
  other than the base's), beside those of the spare report, the revision ties and the mask report.
- Both levels keep release 1.2's outline whatever their cell area (``die_width_um`` in the level's
  settings). The first build derived the slice's width from its cell area as before: the hairpin
  filter's synthesis came out 2,158 um2 smaller (22,542 cells against 22,813), the slice 7.68 um
  narrower, the top's die 3.36 um narrower, and the top's routing stopped on 370 listed pins outside
  the die (``GRT-0209 Pin apb_irq is completely outside the die area``).
- The top's routed repair aims 0.15 ns of setup up (below).
- Three bench checks that the review of the power plan asked for (design review, "Release 1.4 power
  plan"): a result refused by ``resN_ready`` stays offered unchanged, every ``clk`` setting reads its
  reset value after a core reset, and lookups of a rewritten VLAN record from another port get the
  new record while its neighbours are still looked up. Each fails a design that breaks it (a held
  VLAN word whose clear loses to the next lookup, settings kept through the core reset, a port that
  shows the next result while ``resN_ready`` is low) and passes the RTL. The bench is held fixed
  for the power work from here on.

First build
-----------

The first build (commit 7c87823, a clean clone, ``make signoff``) passed sign-off at both levels
and every project check (137 minutes)::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

but the top's setup fell to +0.044 ns against release 1.3's +0.186 ns, and flat timing to +0.079 ns
against +0.217 ns. The worst path is the crossbar answer ``u_crossbar.g_answer[2].answer[7]`` into
``u_slice3/xrsp_tag[12]``, which release 1.3 met with +1.059 ns. Sign-off's timer on both layouts:

===================================== ============ ============
Term                                  Release 1.3  First build
===================================== ============ ============
launching clock at the register       2.859 ns     3.056 ns
register clock to Q                   0.334 ns     0.782 ns
rest of the data path                 0.832 ns     1.385 ns
slice's setup at its pin              2.190 ns     1.986 ns
slack                                 +1.059 ns    +0.044 ns
===================================== ============ ============

In release 1.3 routed repair had put a buffer beside the answer register, which drove 8 fF. In the
first build the register, a scan flop of drive 1 (``sg13g2_sdfrbpq_1``), drives 104.6 fF across
the band through ``sg13g2_inv_1`` and ``sg13g2_inv_4``. The flow's routed stage read the path at
+0.018 ns, and repair, which aimed at no setup margin, left it there. The launching tap also came
0.2 ns later (seven delay buffers at the root of ``clock_spine3_5_1`` against five). The slice's
view gives 1.788 ns of insertion against 1.751 ns, and the tree builder adds whole buffers of about
0.1 ns at each tap until the tap is within 0.05 ns of the slices, so a small move of the target can
cost a tap two buffers.

With ``-setup_margin 0.15`` on the top's routed repair, a trial from the same placed and clocked
database reached +0.164 ns at the routed stage, and sign-off's slack check on its final layout read
+0.193 ns setup and +0.061 ns hold (``signoff run --only slack``). The margin went into
``flow/maduraite_fe.tcl``, and the baseline was built again.

Baseline build
--------------

``make signoff`` was run from a clean clone of commit d217533 with an empty build folder and
``SIGNOFF_FLAGS="-j 8 --record"`` (123 minutes). The slice's final DEF is byte for byte the first
build's (SHA-256 04c170fc...), and the top's is new (caecd5f7...)::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record

Every project check passed: floorplan and chains, scan shift through all 44 chains (8 a slice of at
most 845 flops, 12 of the top's own of at most 729), four-state outputs after reset, the bench's
twelve runs in the four-state simulator with the occupancy probe and the tag check, flat timing,
SRAM path margin (0.555 ns at worst), clock slew (0.226 ns at slow, 0.152 ns at fast), TopMetal2
spacing, IR share and the spare report. Afterwards, on the same build::

  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
  SIGNOFF PASS maduraite_fe: 32 passed; not applicable: frozen, rebuilt                  (--release)

CI (``.ci/run``, ``make ci``) passed 10 of 10 steps in a clean clone of d217533 with an empty HOME
(2,557 s); its final DEFs are those of the release run.

===================================== ============ ============= ============ ============
Figure                                Release 1.3  Release 1.3.1 First build  Baseline
===================================== ============ ============= ============ ============
commit                                69941aa      69941aa       7c87823      d217533
sign-off, slice / top                 28 / 31      29 / 32       28 / 31      28 / 31
release bars, slice / top             29 / 32      30 / 33       29 / not run 29 / 32
cells synthesized, slice / top        22,813 /     as 1.3        22,542 /     22,542 /
                                      21,974                     21,723       21,723
cells placed, slice / top             34,355 /     as 1.3        33,825 /     33,825 /
                                      38,539                     39,141       39,141
utilization at the floorplan,         62.57 /      as 1.3        62.34 /      62.34 /
slice / top, before spares (%)        61.36                      61.21        61.21
setup slack, slice / top (ns)         +0.197 /     +0.196 /      +0.193 /     +0.193 /
                                      +0.186       +0.186        +0.044       +0.193
hold slack, slice / top (ns)          +0.040 /     +0.042 /      +0.042 /     +0.042 /
                                      +0.075       +0.075        +0.060       +0.061
flat timing, setup / hold (ns)        +0.217 /     +0.217 /      +0.079 /     +0.230 /
                                      +0.075       +0.075        +0.060       +0.061
clock slew at slow (ns)               0.204        0.204         0.226        0.226
IR drop, slice / top (%)              0.079 /      0.079 /       0.072 /      0.072 /
                                      0.109        0.109         0.115        0.115
power at typical, slice / die (mW)    28.46 /      28.46 /       27.93 /      27.93 /
                                      162.78       162.78        161.21       161.22
spares, farthest logic cell, slice /  144.2 /      as 1.3        144.9 /      144.9 /
top (um)                              149.5                      148.8        148.8
revision ties from their gates (um)   4.3          4.3           6.0          6.0
ID                                    0x4D46_0130  0x4D46_0131   0x4D46_0140  0x4D46_0140
===================================== ============ ============= ============ ============

Setup and hold at both levels and flat timing are within 0.03 ns of release 1.3's or better; the
top's hold is 0.014 ns lower. The slice's timing is unchanged from the first build, since its layout
is the same.

Pins
----

The baseline keeps release 1.2's outline at both levels and the top's 467 listed pins, but not every
pin. Compared entry by entry with release 1.2's final DEFs, all 596 signal pins of the slice and the
top's 520 descriptor pins differ, the latter because the top sets them level with the slices' own.
The slice had never listed its pins: its pin placer reads the netlist, and the hairpin filter's
synthesis moved every pin, at Metal3 and Metal5 on the east edge and the descriptors on the west. The
floorplan check passed, since it compares only listed pins, and so did sign-off. The integration
notes' pin table, written from this build by ``make integration-tables``, differs from the committed one, which the same script wrote from release 1.2's pins, in the twelve rows of the descriptor ports on the west edge (``desc0_data`` from 168.00 to 330.12 um against 131.04 to 270.48 um, and so on); every other row is the same.

Commit e3f4399 lists the slice's 596 pins from release 1.2's final DEF (``flow/fe_slice_pins.txt``,
written by ``scripts/pin_list.py``; the DEF has the SHA-256 6a84a3ec... of record r31, whose pins
equal release 1.3's) and sets them in the floorplan, as the top's are set. The flow of e3f4399, from a clean clone
with an empty build folder, puts the slice's 598 DEF pins and the top's 989 at release 1.2's places,
entry for entry, within release 1.2's outline. Sign-off's slack check (``signoff run --only
slack``) on its final layouts reads +0.212 / +0.045 ns (setup / hold) at the slice and +0.194 /
+0.074 ns at the top, within 0.03 ns of release 1.3's at both levels. The whole sign-off, the release
bars and the project's checks have not been run on these layouts.


Flow against sign-off
---------------------

Sign-off's 20 worst setup paths of each level (func, slow) were timed again, path by path, in the
routed stage's setting and in sign-off's, with ``make flow-signoff-paths`` on the release build
(``scripts/flow_signoff_paths.tcl``). The flow's setting is the routed database with the views,
constraints and slow and fast parasitics that the routed report reads, timed by the layout tool; it
gives the routed report's worst slack. Sign-off's setting is OpenROAD on sign-off's final database
and parasitics with the functional constraints, and gives sign-off's slack of each endpoint to
0.0006 ns. The script fails on a slack that differs from sign-off's own or from the routed report's,
on a path whose stages do not add up, and on a missing input; it was seen to fail on a changed
timing view and on a missing sign-off folder, by hand, and has no committed bad case. Each path takes
the same pins in both settings. Slack in ns; the last three columns split the difference into the
two clocks with the reconvergence credit, the data path, and the setup time or port budget.

Slice, 15 of 20 paths more than 0.03 ns apart (the slice's layout is that of the first build, which
gave the same figures):

.. list-table::
   :header-rows: 1

   * - No.
     - Endpoint
     - Startpoint
     - Routed stage
     - Sign-off
     - Difference
     - Clocks
     - Data path
     - Setup or budget
   * - 1
     - ``u_window.g_entry[28].vlan_stored[9]``
     - ``vrsp_record[48]``
     - +0.1707
     - +0.1934
     - -0.0227
     - -0.002
     - -0.019
     - -0.001
   * - 2
     - ``u_window.g_entry[11].vlan_stored[16]``
     - ``vrsp_valid[0]``
     - +0.1574
     - +0.2030
     - -0.0456
     - -0.004
     - -0.042
     - +0.000
   * - 3
     - ``u_window.g_entry[9].vlan_stored[16]``
     - ``vrsp_tag[9]``
     - +0.1520
     - +0.2050
     - -0.0530
     - -0.002
     - -0.050
     - -0.000
   * - 4
     - ``u_bank.g_way[0].address[1]``
     - ``breq_bucket[2]``
     - +0.1762
     - +0.2148
     - -0.0386
     - +0.000
     - -0.039
     - +0.000
   * - 5
     - ``u_bank.g_way[2].write_data[51]/SCD``
     - ``scan_in[1]``
     - +0.1980
     - +0.2149
     - -0.0169
     - -0.001
     - -0.017
     - +0.000
   * - 6
     - ``u_window.g_entry[23].vlan_stored[6]``
     - ``vrsp_tag[12]``
     - +0.1873
     - +0.2160
     - -0.0287
     - -0.002
     - -0.026
     - -0.000
   * - 7
     - ``u_window.g_entry[23].vlan_stored[7]``
     - ``vrsp_tag[12]``
     - +0.1862
     - +0.2161
     - -0.0299
     - -0.002
     - -0.027
     - -0.001
   * - 8
     - ``u_window.g_entry[16].vlan_stored[12]``
     - ``vrsp_record[12]``
     - +0.1868
     - +0.2177
     - -0.0309
     - -0.004
     - -0.027
     - -0.000
   * - 9
     - ``u_window.g_entry[20].vlan_stored[12]``
     - ``vrsp_record[12]``
     - +0.1890
     - +0.2214
     - -0.0324
     - -0.001
     - -0.031
     - -0.001
   * - 10
     - ``u_window.g_entry[27].vlan_stored[16]``
     - ``vrsp_blocked[7]``
     - +0.1938
     - +0.2250
     - -0.0312
     - -0.002
     - -0.028
     - -0.001
   * - 11
     - ``u_bank.read_mac[1]``
     - ``breq_bucket[2]``
     - +0.1929
     - +0.2279
     - -0.0350
     - +0.003
     - -0.036
     - -0.001
   * - 12
     - ``u_window.g_entry[15].vlan_stored[14]``
     - ``vrsp_tag[12]``
     - +0.1929
     - +0.2282
     - -0.0353
     - -0.003
     - -0.032
     - +0.000
   * - 13
     - ``u_window.g_entry[22].vlan_stored[4]``
     - ``vrsp_tag[12]``
     - +0.1878
     - +0.2296
     - -0.0418
     - -0.003
     - -0.039
     - -0.000
   * - 14
     - ``u_window.g_entry[17].vlan_stored[12]``
     - ``vrsp_record[12]``
     - +0.1993
     - +0.2298
     - -0.0305
     - -0.004
     - -0.026
     - -0.001
   * - 15
     - ``u_window.g_entry[22].vlan_stored[7]``
     - ``vrsp_tag[12]``
     - +0.1905
     - +0.2306
     - -0.0401
     - -0.003
     - -0.037
     - -0.000
   * - 16
     - ``u_bank.g_way[0].address[4]``
     - ``breq_bucket[2]``
     - +0.1886
     - +0.2322
     - -0.0436
     - -0.000
     - -0.043
     - -0.001
   * - 17
     - ``u_bank.g_way[0].address[2]``
     - ``breq_bucket[2]``
     - +0.1885
     - +0.2332
     - -0.0447
     - +0.000
     - -0.045
     - +0.000
   * - 18
     - ``u_window.g_entry[23].vlan_stored[17]``
     - ``vrsp_tag[12]``
     - +0.2071
     - +0.2366
     - -0.0295
     - -0.002
     - -0.027
     - -0.001
   * - 19
     - ``u_bank.u_engine.pace_debt[17]``
     - ``breq_bucket[2]``
     - +0.1778
     - +0.2376
     - -0.0598
     - +0.001
     - -0.060
     - -0.001
   * - 20
     - ``u_window.g_entry[9].vlan_stored[8]``
     - ``vrsp_valid[2]``
     - +0.1928
     - +0.2376
     - -0.0448
     - -0.003
     - -0.041
     - -0.001

Top, 9 of 20 paths more than 0.03 ns apart:

.. list-table::
   :header-rows: 1

   * - No.
     - Endpoint
     - Startpoint
     - Routed stage
     - Sign-off
     - Difference
     - Clocks
     - Data path
     - Setup or budget
   * - 1
     - ``u_slice0/xrsp_kind[2]``
     - ``u_crossbar.g_answer[2].answer[10]``
     - +0.1734
     - +0.1928
     - -0.0194
     - -0.021
     - +0.002
     - +0.000
   * - 2
     - ``u_slice3/xrsp_tag[14]``
     - ``u_crossbar.g_answer[2].answer[9]``
     - +0.1815
     - +0.2098
     - -0.0283
     - -0.022
     - -0.006
     - +0.000
   * - 3
     - ``u_slice0/xrsp_tag[11]``
     - ``u_crossbar.g_answer[2].answer[6]``
     - +0.2024
     - +0.2108
     - -0.0084
     - -0.022
     - +0.013
     - +0.000
   * - 4
     - ``u_slice1/xrsp_kind[2]``
     - ``u_crossbar.g_answer[2].answer[10]``
     - +0.1852
     - +0.2142
     - -0.0290
     - -0.021
     - -0.008
     - +0.000
   * - 5
     - ``u_slice0/xrsp_tag[15]``
     - ``u_crossbar.g_answer[3].answer[5]``
     - +0.1856
     - +0.2152
     - -0.0296
     - -0.023
     - -0.007
     - +0.000
   * - 6
     - ``u_out2.u_output_gate.u_cell/GATE``
     - ``res2_ready``
     - +0.1996
     - +0.2223
     - -0.0227
     - -0.015
     - -0.007
     - -0.002
   * - 7
     - ``u_slice0/vrsp_tag[14]``
     - ``u_vlan.g_memory[2].answer_tag[4]``
     - +0.1865
     - +0.2264
     - -0.0399
     - -0.035
     - -0.005
     - +0.000
   * - 8
     - ``u_slice3/vrsp_tag[14]``
     - ``u_vlan.g_memory[2].answer_tag[4]``
     - +0.1924
     - +0.2292
     - -0.0368
     - -0.036
     - -0.001
     - +0.000
   * - 9
     - ``u_slice3/xrsp_kind[1]``
     - ``u_crossbar.g_answer[1].answer[10]``
     - +0.2071
     - +0.2307
     - -0.0236
     - -0.028
     - +0.004
     - +0.000
   * - 10
     - ``u_slice1/xrsp_tag[11]``
     - ``u_crossbar.g_answer[2].answer[6]``
     - +0.2349
     - +0.2453
     - -0.0104
     - -0.021
     - +0.011
     - +0.000
   * - 11
     - ``u_slice0/vrsp_record[44]``
     - ``u_vlan.g_memory[3].answer_record[5]``
     - +0.2102
     - +0.2562
     - -0.0460
     - -0.042
     - -0.004
     - +0.000
   * - 12
     - ``u_slice3/vrsp_record[44]``
     - ``u_vlan.g_memory[3].answer_record[5]``
     - +0.2084
     - +0.2628
     - -0.0544
     - -0.043
     - -0.012
     - +0.000
   * - 13
     - ``u_slice3/xrsp_tag[1]``
     - ``u_crossbar.g_answer[0].answer[6]``
     - +0.2368
     - +0.2646
     - -0.0278
     - -0.024
     - -0.003
     - -0.000
   * - 14
     - ``u_slice0/vrsp_record[17]``
     - ``u_vlan.g_memory[1].answer_record[4]``
     - +0.2007
     - +0.2664
     - -0.0657
     - -0.042
     - -0.024
     - +0.000
   * - 15
     - ``u_slice0/vrsp_record[38]``
     - ``u_vlan.g_memory[2].answer_record[12]``
     - +0.1851
     - +0.2687
     - -0.0836
     - -0.041
     - -0.042
     - +0.000
   * - 16
     - ``u_slice3/vrsp_epoch[4]``
     - ``u_vlan.g_memory[2].answer_epoch[0]``
     - +0.2393
     - +0.2687
     - -0.0294
     - -0.036
     - +0.006
     - +0.000
   * - 17
     - ``u_slice1/xrsp_tag[15]``
     - ``u_crossbar.g_answer[3].answer[5]``
     - +0.2373
     - +0.2691
     - -0.0318
     - -0.022
     - -0.010
     - +0.001
   * - 18
     - ``u_slice2/xrsp_tag[14]``
     - ``u_crossbar.g_answer[2].answer[9]``
     - +0.2434
     - +0.2741
     - -0.0307
     - -0.022
     - -0.009
     - +0.000
   * - 19
     - ``u_control.u_regs.response_rdata[19]``
     - ``u_control.u_regs.state[1]``
     - +0.2063
     - +0.2800
     - -0.0737
     - -0.003
     - -0.070
     - -0.001
   * - 20
     - ``u_out2.skid_empty``
     - ``res2_ready``
     - +0.2664
     - +0.2822
     - -0.0158
     - -0.006
     - -0.010
     - +0.001

Causes
~~~~~~

Both settings use the same rules file, through the platform's link to the kit's. Three causes
account for the differences.

- The layout tool's extraction engine reads every wire heavier than sign-off's extractor: signal
  nets 2.3 to 2.8 % more capacitance, clock nets outside the trunk 4.2 to 5.1 %, with resistance
  within 0.6 %. Coupling takes 60 % of the signal capacitance in the flow and 39 % at sign-off. On
  the slice this is the whole difference: all 20 paths start at input ports and lose 0.017 to
  0.060 ns in their data paths and at most 0.004 ns in the clocks. Extraction settings
  (``-coupling_threshold``, ``-max_res``, ``-cc_model``, ``-context_depth``) changed nothing, and
  ``-lef_res`` raised signal resistance by 38 %.
- The clock trunk is drawn at twice the least width and spacing. The rules file has capacitance
  tables at the least width alone, and coupling only at the least spacing, so sign-off's extractor
  treats a neighbour 0.42 um or more away as ground (3 fF of coupling on the trunk's nets against
  1,396 fF in the flow), and gives the 0.4 um trunk the resistance of a 0.2 um wire: on the slice's
  ``clock_entry_net``, 933.5 against 605.4 ohm and 183.9 against 222.1 fF. The kit's sheet
  resistance gives 0.22 to 0.26 ohm/um at 0.4 um, as the flow reads it, so sign-off's trunk is the
  further from the kit. Neither timer models crosstalk, so the split between coupling and ground
  moves no delay; the total moves the clocks. On the top this is most of the clocks' part (0.015 to
  0.043 ns), and most where the launching clock crosses more trunk nets than the capturing one, as
  for the VLAN answers (paths 7, 8, 11, 12, 14 to 16).
- At the slice's output ports the two timers read the budget's reference clock differently (the
  layout tool from the reference's early arrival with reconvergence credit, OpenSTA from its late
  arrival). On release 1.3's slice this cost every output path 0.065 to 0.127 ns; none of the
  baseline's 20 worst slice paths ends at an output port.

The routed stage read every one of the 40 paths worse than sign-off, by up to 0.084 ns (the VLAN
answer ``g_memory[2].answer_record[12]`` into ``u_slice0/vrsp_record[38]``), so repair works
against a pessimistic figure and margin is not lost at sign-off.

An older engine of the layout tool's extractor (``set_extraction_version e6c046fa``, sourced by
the layout scripts from ``tools/``) reads signal nets 0.7 to 1.1 % above sign-off. Re-extracting
the first build's layouts with it left 1 of the slice's 20 paths over 0.03 ns (worst 0.035 ns)
and 6 of the top's (worst 0.045 ns, the trunk). It changes the layouts, since routed repair, the
ECO and the slice's timing views extract with it, so it was not taken into this baseline, whose
layouts were already built and signed off; it is the first change proposed for release 1.4, which
builds both levels again. The trunk's width and the port budget's reading have no fix in the flow.
Hold, the typical corner, and the shift and mbist modes were not compared.

Power
-----

Power was measured on the baseline's final layouts at sign-off's typical corner (1.20 V, 25 C) on
the bench's run ``workload`` as sign-off takes it: sign-off's power check of each level, its
per-instance power file and its activity file, read by ``make power-tables`` into
``doc/power_tables.rst``. The activity that the function needs was counted at RTL in the same run by
``make power-activity`` (``tb/fe_power_probe.sv``, bound for that run alone) into
``doc/power_activity.rst``; its read counts equal those of sign-off's own activity file (2,873 reads
of each bank way, 4,715 of VLAN memory 2, 640 of the MEP memory). Both generators fail on an input
that lacks a section they read, and each has a bad case in ``make check-cases``.

========================= ============ ============= ============ ============
Figure (typical, mW)      Release 1.3  Release 1.3.1 First build  Baseline
========================= ============ ============= ============ ============
slice                     28.46        28.46         27.93        27.93
die (top, slices by view) 162.78       162.78        161.21       161.22
slice clock               9.71         9.71          9.26         9.26
top's own clock           22.26        22.26         22.89        22.88
========================= ============ ============= ============ ============

The die's 161.2 mW split by kind, with the slices expanded: internal 119.8, switching 41.3,
leakage 0.06; clock 59.9, sequential 64.4, combinational 21.6, macro (SRAMs) 15.3. By unit the
largest are the slices' clock trees (34.6 mW for the four), the top's clock tree (22.2), the slices'
bank SRAMs (14.7), bank engine and write path (11.7), reorder window (10.7) and bank capture and
compare (10.6). The clock gates that exist are open rarely (window entries 0.3 % of cycles, bank
queues 2.8 %, crossbar queues 2.7 %), but the trees up to them run in every cycle (7.6 mW a slice,
17.0 mW at the top), and 1,124 flops a slice and 1,997 at the top are on the free clock (7.3 and
12.9 mW): 696 and 1,135 of them hold through a load-enable multiplexer, and 256, 256 and 64 are the
bank's, the VLAN stage's and the MEP's read-data capture. The output stage's eight gates are open in
every cycle, since the bench holds ``resN_ready`` high. The bank ways need about 99 % of their
reads; VLAN memory 2 needs 33 of its 4,715.

Each slice's activity differs little from slice 0's, which sign-off's slice run and ``make
power-corners`` use for all four: descriptors accepted 1.000, 1.000 and 0.999 of slice 0's, bank SRAM
enabled cycles 0.989, 0.993 and 0.985, register bits clocked per cycle 0.991, 0.995 and 0.994. A bank
serves the keys that hash to it from every port, so the differences follow the hash of the
workload's addresses and the bench's management reads. Slice 0 is the busiest, so the die figure is
slightly high, by about 1 mW.

The plan for release 1.4 (``doc/power_plan.rst``) ranks eight changes by their estimated saving,
40.9 mW in all, and supports a target of at least 15 % below the baseline. It was worked case by case
by a reader with no part in it, whose 15 rows are in the design review ("Release 1.4 power plan");
the plan was revised on four of them, and the three bench checks above came from it.

Pins held: whole sign-off of e3f4399
------------------------------------

``make signoff`` then ran on the same clone of e3f4399, whose flow stages had been built from its
committed files in an empty build folder (the run reused them by their inputs' content), with
``SIGNOFF_FLAGS="-j 8 --record"`` (108 minutes)::

  SIGNOFF PASS fe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS fe_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)

Setup and hold are +0.212 / +0.045 ns (slice) and +0.194 / +0.074 ns (top), flat timing +0.239 /
+0.074 ns, power 28.37 mW a slice and 161.76 mW for the die at typical. Every pin of both levels is
release 1.2's. CI (``.ci/run``) passed 10 of 10 in a clean clone of d84ccca with an empty HOME
(2,169 s), and its final DEFs equal these (slice 222049cd..., top c98bc3fe...). The top's release
bars were started after the whole run and had not ended when this record was written.

Every project check passed but one. The spare report fails the top's revision field::

  revision field: 8 tie pairs, each at most 16.1 um from the gate that it drives
  FAIL revision bit 3: u_control.u_apb.u_revision.g_bit[3].u_high is 16.1 um from its gate _22386_, limit 10
  FAIL revision bit 5: u_control.u_apb.u_revision.g_bit[5].u_low is 10.5 um from its gate _22393_, limit 10
  FAIL revision bit 7: u_control.u_apb.u_revision.g_bit[7].u_high is 15.1 um from its gate _22399_, limit 10

The placement fixes each tie pair within 10 um of its gate, but the gates themselves are not fixed,
and in this layout three of them stand farther off at the end; why they moved (the later repair or
legalization) was not looked into. A metal change of these bits would need a longer strap. It is
listed in ``signoff/pending``, which now holds this row in place of the pins. The power tables, the
workload activity and the flow comparison above are those of d217533.

Not run, and open
-----------------

- On e3f4399's layouts three revision tie pairs stand 10.5 to 16.1 um from their gates, over the
  spare check's 10 um (above); the top's release bars had not ended there.
- The extraction engine that agrees with sign-off changes the layouts and is left to release 1.4.
  Hold, the typical corner and the shift and mbist modes were not compared between the flow and
  sign-off.
- The power plan's savings are estimates; none of its changes was built. The load fraction of the
  load-enable registers is assumed (15 %), and the clock tree's resizing rests on the Liberty's
  internal energy alone.
- The hand-off targets (``make handoff handoff-check mbist-sim power-corners``) were not run on the
  baseline, which is not handed off; ``make handoff handoff-timing integration-tables`` was run for
  the pin table only, and its output was not committed.
- The slices count with slice 0's activity in the die's figure (about 1 mW high, above).
