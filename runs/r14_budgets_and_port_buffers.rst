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

The slice of the 16-entry RTL was then built once to these budgets at 110 rows (at the committed
106 rows its global routing stopped in the bank band, 1,146 nets across 937 tracks). The flow's own
routed timing read -0.538 ns. The worst paths are descriptor inputs whose hold padding for the
-0.3 ns minimum (a 0.86 ns delay cell at slow) follows a 0.82 ns input buffer, and the hash's
request registers (``xreq_mac``, -0.44 ns), which stand at the slice's west end, 2.5 mm from their
pins. Both have to be closed in the slice.

The top's flow now scales wire capacitance as sign-off does. On the routed top of run r07 the
flow's own extraction moved from -0.040 ns (TNS -0.925 ns) to -0.113 ns (TNS -1.394 ns) at route,
and from +0.268 ns to +0.016 ns at placement, against sign-off's -0.175 ns. Most of the remaining
difference comes from the vias. With the scaling alone the flow's extraction of that layout shows 5
pins over the slew limit, by at most 5%, and only 3 of them are among sign-off's 16. The platform's
wire values set every via of Metal1 to Metal5 to 2 ohm, where sign-off takes the kit's 20 ohm. With
the kit's via resistance as well, the flow's extraction gives exactly sign-off's 16 pins over the
limit (worst ``rebuffer9063/A`` 1.148 ns against 1.138 ns) and the static timer -0.212 ns of setup
at slow. The flow's load script, which sets the wire values, is not changed here.

Sign-off's port buffer check found 565 ports meeting logic, 520 of them descriptor ports wired
straight to the slices. Every signal port but the clocks now gets its own buffer in the place
stage, and the descriptor buffers stand in a column of 26.4 um between the west edge and the
slices, five to a row, matched to the rows in order along the edge (at most 14 um from their port).
With four to a row (22.56 um) global routing found two gcell edges beside the densest descriptor
pins one track over, and with five none. The buffers of ``test_mode`` and ``mbist_en``, which are
under case analysis in layout, drive nets that repair leaves alone: ``test_mode`` read 2.66 ns of
slew behind its buffer. Freeing it in layout opened the core reset's bypass to timing repair and
left a reset net with a fanout of 37, so the script instead repairs these nets once with their case
analysis lifted.

The top was built twice in this branch's build folder, each time from the floorplan to the final
database and checked with ``signoff run signoff/maduraite_fe.toml --only slack,electrical``: first
from the slice views of run r10 (32-entry RTL), then with the 16-entry RTL and its slice at 110
rows. The second run's sign-off lines::

  FAIL  electrical   28 of 29 items passed
        fail pending/*: nothing fails under the pending row maduraite_fe:electrical: remove the row
  OPEN  slack        67 of 69 items passed
        fail setup/func/slow_1p08V_125C: -0.49453 ns (at least 0), desc1_data[122] to
             u_slice1/desc_data[122]; 42 of 16038 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r07 (r08 for global routing)
     - 32-entry RTL, column
     - 16-entry RTL, column
   * - die
     - 3,343.68 x 2,230.20 um (7.46 mm2)
     - 3,370.08 x 2,249.10 um (7.58 mm2)
     - 3,017.28 x 2,014.74 um (6.08 mm2)
   * - global routing
     - r08: stopped, 520 nets across a 0.96 um margin with 22 tracks
     - 149 gcell edges over the adjusted capacity, all with free tracks, none in the column
     - 11 gcell edges over, all with free tracks, none in the column
   * - router DRC and antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow's own setup and hold at route, slow
     - -0.040 ns (TNS -0.925 ns), +0.033 ns, unscaled
     - +0.015 ns, +0.059 ns
     - -0.477 ns (TNS -4.117 ns), +0.003 ns
   * - sign-off setup at slow
     - -0.175 ns, 9 endpoints (crossbar requests)
     - -0.054 ns, 2 endpoints (crossbar requests)
     - -0.495 ns, 42 endpoints (descriptors into the slices)
   * - sign-off hold
     - +0.061 ns
     - +0.035 ns
     - +0.025 ns
   * - slew over 1.0 ns
     - 16 pins, worst 1.138 ns
     - none, worst 0.999 ns (``test_mode`` then freed in layout)
     - none, worst 0.919 ns
   * - ports without a buffer
     - 565
     - 0 (985 port buffers)
     - 0 (985 port buffers, 520 in the column)

The 16-entry top's setup misses all lie inside the slice views, on the descriptor paths that the
slice did not close in its first build. The crossbar requests that missed in run r07 are
registered before arbitration in the 16-entry RTL and no longer appear. The 32-entry top's worst
slew of 0.999 ns is read as 0.910 ns by the flow, under the limit, so routed repair never touched
it: its slew margin acts only on nets that it finds over the limit, and a second route with 20% in
place of 10% gave the same database. The kit's via resistance in the flow's wire values is the
cure.

Not run: a whole sign-off of either level, flat timing across the levels, and a slice that closes
the new budgets. The place stage's call of the port buffer script and the slice's 110 rows were
local changes of this build. The pending row for the top's electrical check stays until the top is
rebuilt with the script.
