The top's setup at the routed stage against sign-off
====================================================

Release 1.1 (commit ec89c5d) signed the top off with +0.0006 ns of setup, where its own routed and final
reports read +0.182 ns. Record r22 had found the VLAN and crossbar answers into the far slices up to 0.18 ns
worse at sign-off than at routed repair, and since then the top's routed repair aimed 0.1 ns up for setup
to hide it. The 20 worst setup paths of sign-off (func, slow; mbist gives the same) were timed again on
the release's layout in the flow's own setting (its database, SPEF, constraints and views, the constraints
read behind the parasitics as the routed stage reads them) and in sign-off's (its netlist from the DEF,
its own extraction, the same SDC sourced from the project's root, propagated clocks, on-chip variation),
and both settings gave back their own tool's figures to 0.0001 ns.

Cause
-----

Term by term, on the worst path (``u_vlan.g_memory[0].answer_record[2]`` to ``u_slice3/vrsp_record[2]``,
+0.443 ns at the routed stage, +0.0006 ns at sign-off) everything but the wires agreed: the same cells
and arcs, the slice's abstract (both read ``fe_slice_slow.lib`` of the release, the same file, at the slow
corner; the setup at the slice pin was 0.827 and 0.829 ns below the pin's clock), the derates (the SDC's
0.95 and 1.05 on cells and nets in both), the uncertainty (0.19 ns in both) and the reconvergence credit
(0.047 and 0.049 ns). The wire delays were not: 0.079 ns against 0.224 ns on ``net3484`` alone, and in
all the launching clock arrived 0.136 ns later at sign-off, the data took 0.355 ns longer and the
capturing clock arrived 0.048 ns later. The nets' capacitance agreed to 1 to 2 % (``net3484``: 258 and
257 fF), but sign-off's resistance was 2.5 to 3.6 times the flow's (``net3484``, 900 um of Metal4 and
Metal5 with about 40 Via4: 566 against 1,727 ohm; the clock feed ``clock_entry_net``: 144 against 515 ohm).

The flow's extraction took the cuts at 2 ohm (TopVia1 0.4, TopVia2 0.22), a tenth of the technology LEF's
and of sign-off's 20 ohm (4 and 2.2). The platform's wire values set them so, and since they are given
without a corner they are written into the technology, whose cuts extraction reads. The flow had meant to
give the cuts the LEF's values, but did so by corner only, which reaches the estimates and not the
extraction. With the cuts at the LEF's values, the flow's extraction of the same layout gives the signal
nets' resistance within 1 % of sign-off's in all, and the same 20 paths read 0.022 to 0.131 ns
worse than at sign-off (table below) where they had read 0.004 to 0.443 ns better.

The final report also differed on ports: it read the constraints before any parasitics, so the port
budgets counted from the mean clock arrival without wires, and ``scan_in[17]`` to ``u_slice2/scan_in[1]``
read +0.297 ns there against +0.229 ns at the routed stage and +0.116 ns at sign-off.

Fix
---

``flow/load.tcl`` gives the cuts the LEF's values also without a corner, so that the technology and every
extraction of the flow (routed repair, the routed and final reports, the views) take them. The estimates
before routing take the per-corner values as before: on the release's clock-tree database the placement
estimate gives the same worst setup, total and hold slack with and without the change. ``flow/final.tcl``
reads the constraints again behind the corners' parasitics, as the routed stage does. The top's routed
repair no longer aims 0.1 ns up for setup (``flow/maduraite_fe.tcl``).

The top's routed and final stages were rerun with these changes, four threads, from the release's
``5_cts.odb`` and the release's slice views, in the stages' own commands (the layout stages of both levels
hash ``flow/load.tcl``, so ``make`` would have redone them from the floorplan), then
``signoff run signoff/maduraite_fe.toml --only timing`` with its own ``--out``. The route took about
18 minutes and left no router violation and no antenna.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - LEF cuts, setup margin 0.1 ns (not committed)
     - LEF cuts, no setup margin
   * - setup / hold at the routed stage
     - +0.182 / +0.060 ns
     - +0.140 / +0.034 ns
     - +0.040 / +0.028 ns
   * - sign-off setup (func and mbist, slow) / hold (fast)
     - +0.0006 / +0.031 ns
     - +0.175 / +0.069 ns
     - +0.086 / +0.073 ns
   * - cell area
     - 740,783 um2
     - 740,135 um2
     - 739,932 um2

Every item of the timing group passed in both runs (electrical, parasitics, corners, slack, clocks,
exceptions, constrained, sdc). Without the margin the routed stage reads the top 0.046 ns worse than
sign-off does, so the margin only over-repaired, and it goes.

The 20 worst setup paths of sign-off on the release's layout: slack at its routed stage, on the same layout
extracted by the flow with the LEF's cuts, and at sign-off (ns; the registers' cell suffixes
are left out):

.. list-table::
   :header-rows: 1

   * - Path (start to end)
     - Routed stage, release
     - Same layout, LEF cuts
     - Sign-off
     - Routed minus sign-off, before / with LEF cuts
   * - ``u_vlan.g_memory[0].answer_record[2]`` to ``u_slice3/vrsp_record[2]``
     - +0.443
     - -0.047
     - +0.001
     - +0.443 / -0.047
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice3/vrsp_record[6]``
     - +0.299
     - -0.031
     - +0.007
     - +0.292 / -0.038
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice0/vrsp_record[6]``
     - +0.372
     - +0.008
     - +0.043
     - +0.329 / -0.035
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice2/vrsp_record[6]``
     - +0.334
     - +0.039
     - +0.079
     - +0.255 / -0.040
   * - ``u_crossbar.g_answer[2].answer[4]`` to ``u_slice0/xrsp_hit[2]``
     - +0.182
     - +0.057
     - +0.090
     - +0.092 / -0.033
   * - ``scan_in[17]`` to ``u_slice2/scan_in[1]``
     - +0.229
     - +0.072
     - +0.116
     - +0.113 / -0.043
   * - ``u_vlan.g_memory[0].answer_record[0]`` to ``u_slice0/vrsp_record[0]``
     - +0.370
     - +0.057
     - +0.122
     - +0.248 / -0.065
   * - ``u_vlan.g_memory[0].answer_record[2]`` to ``u_slice2/vrsp_record[2]``
     - +0.488
     - +0.073
     - +0.122
     - +0.366 / -0.048
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice1/vrsp_record[6]``
     - +0.420
     - +0.109
     - +0.145
     - +0.275 / -0.037
   * - ``u_vlan.g_memory[0].answer_record[0]`` to ``u_slice1/vrsp_record[0]``
     - +0.398
     - +0.112
     - +0.180
     - +0.218 / -0.068
   * - ``u_vlan.g_memory[1].answer_record[2]`` to ``u_slice0/vrsp_record[15]``
     - +0.427
     - +0.055
     - +0.182
     - +0.244 / -0.128
   * - ``u_vlan.vrsp_valid[4]`` to ``u_slice1/vrsp_valid[0]``
     - +0.219
     - +0.136
     - +0.185
     - +0.033 / -0.049
   * - ``u_crossbar.g_answer[2].answer[7]`` to ``u_slice0/xrsp_tag[12]``
     - +0.510
     - +0.165
     - +0.187
     - +0.323 / -0.022
   * - ``u_crossbar.g_answer[2].answer[4]`` to ``u_slice1/xrsp_hit[2]``
     - +0.202
     - +0.163
     - +0.198
     - +0.004 / -0.036
   * - ``u_vlan.vrsp_valid[0]`` to ``u_slice0/vrsp_valid[0]``
     - +0.289
     - +0.179
     - +0.204
     - +0.085 / -0.025
   * - ``u_crossbar.xrsp_valid[2]`` to ``u_slice0/xrsp_valid[2]``
     - +0.275
     - +0.181
     - +0.211
     - +0.064 / -0.030
   * - ``u_vlan.g_memory[0].answer_record[0]`` to ``u_slice3/vrsp_record[0]``
     - +0.543
     - +0.160
     - +0.214
     - +0.330 / -0.054
   * - ``u_crossbar.g_answer[3].answer[7]`` to ``u_slice0/xrsp_tag[17]``
     - +0.364
     - +0.188
     - +0.218
     - +0.146 / -0.030
   * - ``u_vlan.g_memory[1].answer_record[2]`` to ``u_slice1/vrsp_record[15]``
     - +0.442
     - +0.088
     - +0.218
     - +0.223 / -0.131
   * - ``u_crossbar.g_answer[3].answer[4]`` to ``u_slice0/xrsp_hit[3]``
     - +0.394
     - +0.191
     - +0.220
     - +0.175 / -0.028

The 20 worst setup paths of sign-off on the new layout (LEF cuts, no setup margin), at its routed stage
and at sign-off (ns):

.. list-table::
   :header-rows: 1

   * - Path (start to end)
     - Routed stage
     - Sign-off
     - Routed minus sign-off
   * - ``u_slice0/xreq_valid`` to ``u_crossbar.g_bank[2].g_source[0].u_queue.g_entry[1].u_gate.u_cell/GATE``
     - +0.068
     - +0.086
     - -0.018
   * - ``u_vlan.g_memory[1].answer_record[6]`` to ``u_slice3/vrsp_record[19]``
     - +0.040
     - +0.106
     - -0.066
   * - ``u_vlan.g_memory[3].answer_record[7]`` to ``u_slice0/vrsp_record[46]``
     - +0.049
     - +0.110
     - -0.061
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice3/vrsp_record[6]``
     - +0.096
     - +0.121
     - -0.025
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice0/vrsp_record[6]``
     - +0.132
     - +0.158
     - -0.026
   * - ``u_vlan.g_memory[0].answer_record[6]`` to ``u_slice2/vrsp_record[6]``
     - +0.133
     - +0.160
     - -0.027
   * - ``u_vlan.g_memory[1].answer_record[6]`` to ``u_slice2/vrsp_record[19]``
     - +0.097
     - +0.165
     - -0.068
   * - ``u_crossbar.g_answer[1].answer[8]`` to ``u_slice0/xrsp_tag[8]``
     - +0.139
     - +0.165
     - -0.026
   * - ``u_vlan.g_memory[1].answer_record[6]`` to ``u_slice0/vrsp_record[19]``
     - +0.116
     - +0.177
     - -0.061
   * - ``u_vlan.g_memory[2].answer_record[3]`` to ``u_slice3/vrsp_record[29]``
     - +0.103
     - +0.181
     - -0.079
   * - ``u_vlan.g_memory[2].answer_record[3]`` to ``u_slice0/vrsp_record[29]``
     - +0.103
     - +0.184
     - -0.081
   * - ``u_vlan.g_memory[3].answer_record[7]`` to ``u_slice1/vrsp_record[46]``
     - +0.126
     - +0.190
     - -0.064
   * - ``u_slice0/xreq_valid`` to ``u_crossbar.g_bank[2].g_source[0].u_queue.g_entry[1].u_gate.u_cell_copy3/GATE``
     - +0.184
     - +0.201
     - -0.018
   * - ``u_crossbar.g_answer[2].answer[3]`` to ``u_slice0/xrsp_port[5]``
     - +0.188
     - +0.212
     - -0.024
   * - ``u_crossbar.g_bank[3].g_source[0].u_queue.read_pointer`` to ``u_crossbar.g_bank[3].request_q[45]``
     - +0.139
     - +0.213
     - -0.074
   * - ``u_crossbar.g_bank[3].g_source[3].u_queue.read_pointer`` to ``u_crossbar.g_bank[3].request_q[42]``
     - +0.136
     - +0.214
     - -0.079
   * - ``u_slice0/xreq_valid`` to ``u_crossbar.g_bank[2].g_source[0].u_queue.g_entry[0].u_gate.u_cell/GATE``
     - +0.183
     - +0.215
     - -0.032
   * - ``u_vlan.g_memory[2].answer_record[3]`` to ``u_slice2/vrsp_record[29]``
     - +0.139
     - +0.220
     - -0.081
   * - ``u_crossbar.g_bank[3].g_source[3].u_queue.read_pointer`` to ``u_crossbar.g_bank[3].request_q[24]``
     - +0.142
     - +0.231
     - -0.089
   * - ``u_vlan.g_memory[3].answer_blocked[3]`` to ``u_slice3/vrsp_blocked[15]``
     - +0.180
     - +0.237
     - -0.057

What remains
------------

Each of the 20 paths now reads 0.018 to 0.089 ns worse at the routed stage than at sign-off, none better,
so the target of 0.03 ns is met by seven of them. The rest is all in the parasitics: sign-off's timer on
the flow's SPEF gives the flow's figures to 0.003 ns, and the flow's timer on sign-off's SPEF gives
sign-off's to 0.002 ns. Two things differ between the two extractions of the same layout. The clock
trunk, doubled Metal4 and Metal5 wires at twice the least width and spacing, has 11 % more capacitance and
9 % less resistance over its 133 nets in the flow's extraction than in sign-off's (up to 15 % and 25 % on
the long feeds; 7 % more capacitance over all clock nets), so the launching clock of the answers arrives
0.03 to 0.05 ns later and the capturing clock at the slices 0.01 to 0.03 ns later. And the flow's
extraction keeps more coupling between signal wires (496 against 386 pF, 2.2 % more capacitance in all),
so data paths through the band take up to 0.08 ns longer. Both read the top worse than sign-off does, and
neither was changed: the kit's rules give one width per layer, and which extraction is nearer the silicon
for the wide trunk was not looked at.

Not checked
-----------

The slice. Its layout stages read the same ``flow/load.tcl``, so its routed repair, reports and views now
extract the cuts at the LEF's values as well; the slice was not rerun, and its own margins (0.15 ns setup,
0.12 ns hold) were not looked at. Its views change with it: the release's slice database, its views
written again with the LEF's cuts, gives the top's answers into the slices 0.061 to 0.068 ns more slack at
sign-off and the slice's requests out (``u_slice0/xreq_valid`` to the crossbar's queue gates) 0.078 ns
less, which takes the new layout's sign-off setup from +0.086 to +0.0075 ns. The top's flow reads the same
views, so its routed repair sees those paths too: with these views (all three corners written again from
the release's slice database) the top's routed and final stages, rerun as above without the margin, read
+0.022 ns setup and +0.049 ns hold, and sign-off's timing group passed with +0.049 ns setup and +0.062 ns
hold, each of its 20 worst setup paths 0.003 to 0.072 ns worse at the routed stage than at sign-off, none
better. That layout was not kept, and a slice built with the LEF's cuts will differ again.

Not run either: ``make signoff`` or any check outside the timing group, flat timing, a build from the
floorplan, and a term by term comparison of hold at the fast corner (hold only passed, +0.073 ns).
