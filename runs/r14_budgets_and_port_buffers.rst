Port budgets, the top's parasitics and port buffers
===================================================

Every spine port of the slice took half the period, whatever its wire. The budgets are now derived
port by port in the specification (port budgets) from the registers at the two ends and the top's
wire between them, taken at 0.81 ns a millimetre, the median of the crossbar, VLAN and control nets
into the slices of the routed top of run r07. Spine outputs keep 1.3 ns in the slice, inputs give
the top 1.2 to 2.5 ns, and every port has a minimum of -0.3 ns for the skew between the levels. A
first version took the fastest tenth of those nets (0.6 ns a millimetre), which left the VLAN
answers and the test ports 0.5 ns short of the top's median wires. Sign-off's sdc check passes on
the slice with the constraints (29 of 29 items). Its slack check on the slice's last layout, which
was built to the old budgets, shows against the first version what the next build has to close::

  fail output_setup/func/slow_1p08V_125C: -1.7708 ns (at least 0), u_bank.read_kind[1]$_DFF_PN0_/Q
       to ctl_age_busy; 158 of 206 endpoints miss, by 109 ns in all
  fail setup/func/slow_1p08V_125C: -0.037089 ns (at least 0), desc_data[25] to
       u_ingress.g_entry[1].stored[25]$_DFF_PN0_/D; 4 of 15508 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.29356 ns (at least 0), slice_id[0] to
       u_result.res_data[63]$_DFFE_PN0P_/D; 865 of 15508 endpoints miss
  fail removal/func/fast_1p32V_m40C: -0.20016 ns (at least 0), rst_n to
       u_result.res_data[14]$_DFFE_PN0P_/RESET_B; 73 of 7376 endpoints miss

Most spine outputs of that layout already leave registers, but registers such as the hash's
request (``xreq_mac``, -1.46 ns) and the bank's answer (``brsp_port``, -1.53 ns) stand far from
the east edge. They have to move beside their pins, and the outputs that still pass through logic
(``ctl_age_busy``) have to leave registers, as the RTL change in progress does.

The top's flow now scales wire capacitance as sign-off does. On the routed top of run r07 the
flow's own extraction moved from -0.040 ns (TNS -0.925 ns) to -0.113 ns (TNS -1.394 ns) at route,
and from +0.268 ns to +0.016 ns at placement, against sign-off's -0.175 ns. Most of the remaining
difference comes from the vias. With the scaling alone the flow's extraction of that layout shows 5
pins over the slew limit, by at most 5%, and only 3 of them are among sign-off's 16. The platform's wire values set every via
of Metal1 to Metal5 to 2 ohm, where sign-off takes the kit's 20 ohm. With the kit's via resistance as
well, the flow's extraction gives exactly sign-off's 16 pins over the limit (worst
``rebuffer9063/A`` 1.148 ns against 1.138 ns) and the static timer -0.212 ns of setup at slow. The flow's load
script, which sets the wire values, is not changed here.

Sign-off's port buffer check found 565 ports meeting logic, 520 of them descriptor ports wired
straight to the slices. Every signal port but the clocks now gets its own buffer in the place
stage, and the descriptor buffers stand in a column of 26.4 um between the west edge and the
slices, five to a row, matched to the rows in order along the edge (at most 14 um from their port).
With four to a row (22.56 um) global routing found two gcell edges beside the densest descriptor
pins one track over, and with five none. The test mode's net stayed unbuffered behind its new
port buffer, because repair leaves a net under case analysis alone, and read 2.66 ns of slew in a
first sign-off check; layout now frees it. The top was built from the current slice views in this
branch's build folder, from the floorplan to the final database, and checked with
``signoff run signoff/maduraite_fe.toml --only slack,electrical``::

  FAIL  electrical   28 of 29 items passed
        fail pending/*: nothing fails under the pending row maduraite_fe:electrical: remove the row
  OPEN  slack        67 of 69 items passed
        fail setup/func/slow_1p08V_125C: -0.054271 ns (at least 0), u_slice3/xreq_vid[8] to
             u_crossbar.g_bank[0].request_q[15]$_DFF_PP0_/D; 2 of 16238 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r07 (r08 for global routing)
     - This run
   * - die
     - 3,343.68 x 2,230.20 um (7.46 mm2)
     - 3,370.08 x 2,249.10 um (7.58 mm2), with the column
   * - global routing
     - r08: stopped, 520 nets across a 0.96 um margin with 22 tracks
     - 149 gcell edges over the adjusted capacity, all with free tracks, none in the column
   * - router DRC and antennas after detailed routing
     - 0, 0
     - 0, 0
   * - flow's own setup and hold at route, slow
     - -0.040 ns (TNS -0.925 ns), +0.033 ns, unscaled
     - +0.015 ns, +0.059 ns, scaled
   * - sign-off setup at slow
     - -0.175 ns, 9 endpoints, 0.65 ns in all
     - -0.054 ns, 2 endpoints, 0.066 ns in all
   * - sign-off hold
     - +0.061 ns
     - +0.035 ns
   * - slew over 1.0 ns
     - 16 pins, worst 1.138 ns
     - none, worst 0.999 ns
   * - ports without a buffer
     - 565
     - 0 (985 port buffers, 520 in the column)

The remaining setup misses are crossbar requests from slice 3 arbitrated in the cycle they arrive,
which the registered crossbar input of the RTL change removes. The worst slew of 0.999 ns
(``_26924_/B``) leaves no margin. The flow reads it as 0.910 ns, under the limit, so routed repair
never touches it. Its slew margin acts only on nets that it finds over the limit: a second route with
20% in place of 10% gave the same database. The kit's via resistance in the flow's wire values is
the cure.

Not run: a whole sign-off of either level, flat timing across the levels, and the slice rebuilt to
the new budgets. The top was built on the current slices (3,069.6 x 461.16 um) and the current
floorplan with the column, not on the planned die of about 3,000 x 2,000 um. The place stage's
call of the port buffer script was a local change of this build, and the pending row for the
top's electrical check stays until the top is rebuilt with it.
