Release 1.3.1: the hairpin filter as a metal-only change
========================================================

This record gives the change as it was first made, on the first build of release 1.3 (record r32),
which is withdrawn. Record r34 made the same change again on the rebuilt release 1.3; the patch, the
bench changes, the trials and the review below stand for it, and its own figures are in record r34.

Release 1.3.1 changes the slice's function and the top's revision in metal alone, on the routed
databases of release 1.3 (record r32). The design's RTL, bench and scripts stay those of release 1.3,
so that ``make`` rebuilds its database; the change is ``eco/rtl.patch`` and ``eco/tb.patch``, which
make applies to a copy in ``build/eco/source``, and ``eco/patch.tcl`` with a spare list for each level.
The changed layouts have their own sign-off configurations, ``signoff/fe_slice_eco.toml`` and
``signoff/maduraite_fe_eco.toml``, with the same limits and a ``[frozen]`` table whose start is release
1.3's final DEF of that level.

The patch
---------

At the slice the drop register ``u_result.res_data[54]`` loads ``load ? drop : Q`` today, from the
inverter ``_28313_`` (net ``_12415_``). Release 1.3.1 wants ``drop | hairpin`` on a load, with hairpin
= da_hit and (da_port == slice_id). The patch ORs in ``load & da_hit & (da_port == slice_id)`` at D
itself, which is the same next state because ``load & da_hit`` implies ``load``::

  spare_14_xor2_1_7   A net8189 (da_port[0])    B _03200_ (slice_id[0])   X eco_da_port0_differs
  spare_14_xnor2_1_8  A net8161 (da_port[1])    B _03202_ (~slice_id[1])  Y eco_da_port1_differs
  spare_14_nor2_1_1   A eco_da_port0_differs    B eco_da_port1_differs     Y eco_da_port_source
  spare_23_a21oi_1_4  A1 net9793 (load & da_hit) A2 eco_da_port_source  B1 _12415_  Y eco_drop_next_n
  spare_23_inv_1_3    A eco_drop_next_n                                    Y eco_drop_next
  u_result.res_data[54]$_DFFE_PN0P_/D   from _12415_ to eco_drop_next

The five inputs leave their group's tie nets, which are routed again. The late term, load and da_hit,
enters the last two gates, which stand in group 23 beside the register (about 60 um). The comparison
stands in group 14 beside the buffers of da_port, about 50 um away, because da_port[1] lies on the
slice's worst paths and a longer branch on it cost 0.02 ns at the top (a first placement of all five
gates in group 23 took the top's flow setup from +0.011 to -0.009 ns through ``u_slice3/xrsp_tag``).

At the top, ``_22213_/B``, the read multiplexer's gate of ID[0], moves from ``_08471_``
(``u_revision.g_bit[0].u_low``) to ``_15032_`` (``g_bit[0].u_high``), so ID reads 0x4D46_0131.

The first slice patch was wrong. It took ``_03200_`` for ~slice_id[0], as in the synthesized netlist,
but placement's repair had put an inverter ahead of that net's driver, so it carries slice_id[0]. The
patch then filtered a DA on port s XOR 1 instead of port s. The equivalence step of ``make ci``'s ECO
stage found it (``NOT-EQUIVALENT the designs differ at res_data[54] in frame 532; suspect cell
spare_14_nor2_1_1``), and the review of this change worked the same fault out of the netlist and ran
the bench on that netlist, which failed 11 of its 12 runs (design review, hairpin filter and metal
revision of release 1.3.1). The patch now takes the XOR's output as the inequality of bit 0, and both
equivalence steps pass.

Masks
-----

``make eco-masks`` compares each changed DEF with its base, net by net and layer by layer::

  fe_slice:      placement same, pins same, nets rerouted 17
                 Metal1 to Metal5 and Via1 to Via4 change
  maduraite_fe:  placement same, pins same, nets rerouted 7
                 Metal1 to Metal3, Via1 and Via2 change

The slice's 17 nets are the five new ones, the six tapped nets, five tie nets of groups 14 and 23 and
one neighbour (``_07526_``). The top's 7 are the two revision nets, four neighbours and one clock leaf
(``clknet_leaf_3__01285__copy3``), all on Metal1 to Metal3. The die's masks that change are therefore
Metal1 to Metal5 and Via1 to Via4, nine masks, and TopVia1, TopMetal1, TopVia2 and TopMetal2 hold,
which the slice's frozen check holds; the top's holds Via3 and every layer above it.

The slice's change reaches Metal4 and Metal5 because each tapped net (``net8189``, ``net8161``,
``net9793`` and ``_12415_``) already runs there, and the router routes a net that gains or loses a pin
again whole; the sign-off notes' way of holding wires (closing, ECOs) keeps the nets that do not
change, not these.
A trial that tapped only nets on Metal1 to Metal3 (``_05901_``, ``_05934_``, ``_05993_`` and
``_12414_``, with a mux for an AND before ``_28313_``) and kept the changed nets there held Metal5, but
the extra load on the da_port and da_hit gates took the slice's flow setup from +0.145 to -0.154 ns at
``res_data[63]`` (on a build of the base with an earlier draft of the spare ties), so it was not
taken.

Bench
-----

``eco/tb.patch`` changes the bench of release 1.3 in three places, and no other check of it:

- The reference model gives a DA hit on an unblocked entry of the source port a dropped result with
  dest_map 0 and flood 0, keeping da_hit, da_port and da_static, and decides learning by rule 1 alone.
  Random traffic makes such results in every run (26 of 4,859 in the workload run), which the 1.3 model
  scored as mismatches on the changed RTL.
- New checks, at the end of the latency run and alone as ``+test=hairpin``: a hairpin on each of the
  four ports with learning on (dropped, its SA learned, and the port's next frame to that SA filtered
  again) and with learning off; a hairpin from a port blocked in the VLAN's instance (rule 1, learn 0),
  and the same frame after the unblock; a hairpin from a port outside the VLAN; and the exact rise of
  every port counter, drops counting the hairpins and floods not. The sign-off bench list holds twelve
  runs, its limit, so the checks joined the latency run.
- ID 0x4D46_0131, checked field by field, and ``+errors=N`` to raise the cap of 20 reported failures.

On the 1.3 RTL the hairpin run fails with 42 errors and the ID check names the metal revision field;
on the 1.3.1 RTL every run passes in both simulators. Five faulty versions of the filter, each in a
scratch copy (a lost learn, the wrong port compared, flood set, da_hit cleared, da_port lost), all fail
the new checks. The mutant draws of the release run found the survivors of release 1.2 and no other
(slice 96.7 % and 100 %, top 93.3 % and 95 %); none fell in the filter's lines.

Release run
-----------

``make signoff`` was run from a fresh clone of commit f837ada with an empty build folder, eight threads
and ``SIGNOFF_FLAGS="-j 8 --record"``. It rebuilt release 1.3 from the design's RTL and scripts and
found its final DEFs byte for byte those of record r32 (``make eco-base-check``), made the change,
synthesized the changed RTL for the equivalence check, and signed off the changed layouts::

  SIGNOFF PASS fe_slice_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
  SIGNOFF PASS maduraite_fe_eco: 32 passed; not applicable: rebuilt, record

  PASS  frozen       7 of 7 items passed      (fe_slice_eco: base_layers, pins, outline, TopVia1 up: 0 changes)
  PASS  frozen      11 of 11 items passed     (maduraite_fe_eco: the same, and Via3 to Metal5: 0 changes)
  PASS  equiv        6 of 6 items passed      (6758 of 6758 registers' next states proved equal to the synthesised netlist)
  PASS  drc          3 of 3 items passed, 1872 s and 1880 s, with the kit's extra rules

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted
17 (slice) and 7 (top). The top's faults, planted in the design's RTL, reach the changed copy through
``make eco-source`` and are all caught (7 of 7). Every project check then passed on the changed layouts, with the
changed bench and design lists (scan shift through the 8 chains of a slice and the 44 of the die, the
four-state runs, flat timing +0.109 and +0.061 ns, SRAM margin 0.613 ns, clock slew 0.211 ns at slow,
TopMetal2 spacing, IR share 0.204 %, the spare report with 5 of the slice's spare cells in use), and the
mask report, in 6,066 s for the whole run. ``make ci`` passed its 13 steps in a clean clone of 13d298e
with an empty home folder in 2,135 s (a first try at f837ada failed only its base step, whose rule had
no recipe, after its comparison had passed), and its base and changed DEFs are byte for byte those of
the release run.

With the release bars, on the restored layouts of the same build::

  SIGNOFF PASS fe_slice_eco: 30 passed; not applicable: rebuilt, levels, goals, faults      (895 s)
  SIGNOFF PASS maduraite_fe_eco: 33 passed; not applicable: rebuilt                         (1,649 s)

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (record r31)
     - release 1.3 (record r32)
     - release 1.3.1
   * - setup slack at sign-off, slice / top
     - +0.188 / +0.017 ns
     - +0.197 / +0.049 ns
     - +0.196 / +0.049 ns
   * - hold slack at sign-off, slice / top
     - +0.031 / +0.070 ns
     - +0.040 / +0.061 ns
     - +0.042 / +0.061 ns
   * - flat timing, setup / hold
     - +0.097 / +0.070 ns
     - +0.109 / +0.061 ns
     - +0.109 / +0.061 ns
   * - the flow's setup, slice / top
     -
     - +0.104 / +0.011 ns (routed stage)
     - +0.088 / +0.011 ns (patch and final stage)
   * - power on the workload (typical), slice / top
     - 28.18 / 160.07 mW
     - 28.46 / 162.68 mW
     - 28.46 / 162.68 mW
   * - cells placed, slice / top
     -
     - 34,355 / 38,589
     - the same, 5 spare cells of the slice in use

No cell was resized and no buffer added: the change's timing comes from the five spare gates and their
wires. Sign-off's worst setup slack of each level moved by less than 0.001 ns, and the slice's hold by
+0.002 ns.

Hand-off
--------

``make eco-handoff eco-handoff-check eco-mbist-sim eco-power-corners eco-integration-tables`` passed on
the release build in 612 s: the changed abstracts place and route to their ports, the timing models
agree with their blocks within 0.009 ns, the memory test takes 5,127 cycles on both changed netlists
with the 1.3.1 bench and finds the planted stuck and bridged cells, power is that of release 1.3 within
0.01 mW, and the integration tables, written from the changed layouts, have the pin and spare tables of
release 1.3 line for line.

A first attempt at these targets ran them with the build folder pointed at ``build/eco`` and make's
``-o`` on the changed DEFs, which nested makes do not inherit: one of them rebuilt release 1.3 from the
design's RTL over the changed slice in ``build/eco``. The whole sign-off runs had ended before it; the
release-bar runs then under way were stopped, the changed layouts were made again (their DEFs equal
those of CI), and the release bars were run again. The hand-off targets now leave out the flow's stage
rules (commit e5149b8), and were run with that fix on the release build.

Not run or not checked: the kit's density rules and fill, as before; the extra DRC rules under the
release bars, which leave them out above 10,000 cells (the whole runs checked them); a test that
observes a spare flop, since none is in use.
