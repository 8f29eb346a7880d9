Top floorplan narrowed through the strip
========================================

The top started at 52.7 % against the specification's 62 % (record r19). In a 3:2 die the width
follows the height, so the spine cannot be narrowed on its own. The r19 die was set by the strip between
the VLAN rows (83.3 um), and the spine that it left (303.7 um) was wider than its nets needed. A die that
holds the top's cells at 62 % is 2,911 x 1,943 um, with a strip of 56.8 um and a spine of 266 um. The
spine's nets fit that at about 3.0 a micron, so the strip had to carry fewer nets.

The nets below cross the routed layouts at the edges of the band and across the strip (the most crowded
of four cuts), counted from the wires of the final DEF.

.. list-table::
   :header-rows: 1

   * - Cut
     - r19 layout, 16-bit lanes
     - This run, interleaved
   * - spine, north edge of slice 1
     - 846 (crossbar requests 500, VLAN 193, test 55, crossbar answers 42)
     - 790 (crossbar requests 456, VLAN 189, test 51, crossbar answers 43)
   * - spine, south edge of slice 2
     - 752 (crossbar requests 405, VLAN 134, control 98, test 37)
     - 795 (crossbar requests 410, VLAN 137, control 109, test 35)
   * - strip between the VLAN rows
     - 255 (VLAN stage 202, top memory test 28, VLAN answers 17)
     - 180 (VLAN stage 175, top memory test 3)

The counts move with the placement. The interleaved top on a die one site wider gave 786, 827 and 165.

With the records in 16-bit lanes, each bit of the selected record was gathered from four capture flops
up to 590 um apart along the pin edge, and the write data ran the width of each macro four times. The
records are now interleaved bit by bit (bit i of record k at word bit 4i+k), so the lane select and the
write data stay beside the pins. The interface description gives the new word layout. Function and
timing are unchanged.

Interleaving alone was not enough. At 62 % the global route still failed at the strip's west end, where
515 nets had to leave the area beside VLAN 0 and VLAN 2 through 350 tracks. Global placement had put
about 10,000 um2 of VLAN and memory-test cells into the port column beside the slices, whose wires then ran
the height of the column. The column is now blocked while the cells are spread and freed for the port
buffers after it.

Two narrower links were weighed and not built. The crossbar's requests in two beats of 38 bits would take
about 150 nets off each spine cut, and the VLAN answers in two beats about 46. The spine is not what
sizes the die, and the request beats would raise the uncontended latency from 11 to 13 cycles, because
the SA lookup follows the DA lookup's two beats on the same port and the result waits for its answer.

All tops below were built from the same slices (identical to r19), to detailed routing unless the global
route failed. Utilization is the floorplan's estimate, and for the r19 and final layouts also the
floorplan check's figure after the scan swap.

.. list-table::
   :header-rows: 1

   * - Top
     - Die
     - Spine, strip
     - Utilization
     - Global route
     - Detailed route
   * - r19: 16-bit lanes, column open
     - 2,948.64 x 1,969.38 um, 5.807 mm2
     - 303.7 um, 83.3 um
     - 52.7 % (check)
     - 107 edges over by 115 tracks, all with free tracks
     - clean
   * - 16-bit lanes, column open
     - 2,912.16 x 1,942.92 um, 5.658 mm2
     - 267.2 um, 56.8 um
     - 62.5 %
     - failed: 9,772 edges over by 18,826 tracks, 3,831 short of free tracks; 637 nets against 350 tracks
       at the strip's west end
     - not run
   * - interleaved, column open
     - 2,912.16 x 1,942.92 um, 5.658 mm2
     - 267.2 um, 56.8 um
     - 62.5 %
     - failed: 4,092 edges over by 7,322 tracks, 789 short; 515 nets against 350 tracks
     - not run
   * - interleaved, column open
     - 2,920.80 x 1,950.48 um, 5.697 mm2
     - 275.8 um, 64.4 um
     - 59.3 %
     - failed: 958 edges short; 554 nets against 375 tracks
     - not run
   * - interleaved, column open
     - 2,932.32 x 1,958.04 um, 5.742 mm2
     - 287.4 um, 72.0 um
     - 56.5 %
     - failed: 277 edges short; 536 nets against 401 tracks
     - not run
   * - interleaved, column open
     - 2,942.88 x 1,965.60 um, 5.785 mm2
     - 297.9 um, 79.5 um
     - 54.1 %
     - 89 edges over by 113 tracks, 1 short
     - clean
   * - interleaved, column blocked
     - 2,932.32 x 1,958.04 um, 5.742 mm2
     - 287.4 um, 72.0 um
     - 56.5 %
     - 65 edges over by 67 tracks, all with free tracks
     - clean
   * - interleaved, column blocked
     - 2,920.80 x 1,950.48 um, 5.697 mm2
     - 275.8 um, 64.4 um
     - 59.3 %
     - 101 edges over by 101 tracks, all with free tracks
     - clean
   * - 16-bit lanes, column blocked
     - 2,911.20 x 1,942.92 um, 5.656 mm2
     - 266.2 um, 56.8 um
     - 62.0 %
     - 1,636 edges over by 2,148 tracks, all with free tracks
     - 10 metal spacing violations left on 11 nets; the route script stopped re-routing them
   * - interleaved, column blocked, two-site steps (commit 4b697d8)
     - 2,911.68 x 1,942.92 um, 5.657 mm2
     - 266.7 um, 56.8 um
     - 61.9 %, 61.51 % (check)
     - 1,808 edges over by 2,086 tracks, all with free tracks, mostly in the spine beside the foot of
       slice 2
     - clean; final hold -0.009 ns, which fails the flow gate
   * - interleaved, column blocked (commit 38c10c6)
     - 2,911.20 x 1,942.92 um, 5.656 mm2
     - 266.2 um, 56.8 um
     - 62.0 %, 61.58 % (check)
     - 443 edges over by 453 tracks, all with free tracks
     - clean, no antenna violation

The last two differ by one site of die width, and the floorplan now grows the die a site at a time, so it
finds the smaller. Between the two placements the global route's overflow changes by a factor of about
four, so the margin at 62 % is thin. Without the interleaved records, the same die and placement rules
left ten spacing violations that the router could not mend.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, slow corner)
     - r19 layout
     - Commit 38c10c6
   * - setup / hold at placement (ideal clocks)
     - +0.452 / -0.732 ns
     - +0.451 / -0.736 ns
   * - setup / hold at global route, before repair
     - -0.077 / -0.041 ns
     - +0.071 / -0.077 ns
   * - setup / hold at global route, after repair
     - +0.337 / +0.076 ns
     - +0.253 / +0.033 ns
   * - setup / hold routed, final
     - +0.496 / +0.073 ns
     - +0.276 / +0.067 ns
   * - sign-off slack (``--only slack``)
     - +0.257 / +0.077 ns (r19 whole run)
     - +0.164 / +0.060 ns, pass
   * - sign-off electrical
     - pass
     - fail: 9 pins over the 1 ns slew limit at slow, worst ``u_core_reset.stage1$_DFF_PN0_/D`` 1.621 ns
       and ``u_apb_reset.stage1$_DFF_PN0_/D`` 1.611 ns

All nine pins are on one net, the last of about twenty buffers and inverters that placement repair put
behind one tie-high cell in the strip. The net holds the first stages of both reset synchronizers and the
resets of six APB request registers, and ends in an ``sg13g2_buf_1`` that now drives about 850 um from the
APB corner down to the core reset synchronizer. The flow's routed repair reported no pin over its limit and left the net as it was. A tie
cell for every constant load after global placement was tried and not kept: placement repair buffered
the ties again, and the worst slew only fell to 1.165 ns on the same nine pins. On the die one site
wider, seven pins on the reset and tied ``slice_id`` nets missed by up to 0.05 ns, and a slew margin of
20 % instead of 10 % in routed repair gave the same layout.

The testbench passes through the sign-off command's bench group on both configurations (15 and 16
items, all twelve runs): flush 945 cycles, hot flush 1,180 cycles, no stalls, latency 11 cycles, MBIST
5,127 cycles, the same figures as before. The top's design, bench, mutant and coverage groups pass, as
do its early sign-off checks, its flow gate, its floorplan check and the equivalence of its final netlist
to the RTL.

On the sign-off command's extraction of this layout and of the signed-off slice, the project's flat
timing (worst setup +0.101 ns, hold +0.035 ns), SRAM slack and clock-slew (0.228 ns) checks pass in every
mode and corner, and so do the scan-shift, four-state and TopMetal2 spacing checks.

Not run here: the whole sign-off of either level, DRC and LVS, static IR drop and gate simulation. The
slice is unchanged and was rebuilt to the same final DEF.

The electrical miss was then mended at its cause (commit 8e2ccfe). Placement's repair had merged the
top's constant loads into one tie cell each and repeated the tie-high net as a signal, with 30
repeaters in the end. After that repair, a placement step now takes the repeaters off every constant
net and gives each constant load a tie cell of its own beside it (444 loads), and later repair leaves
those nets alone. The router adds no block diode on them. On that layout the sign-off command's
electrical, slack, routing, antenna, placement and structure checks pass::

  PASS  electrical   28 of 28 items passed
  slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer3295/A 0.9297 ns (at most 1)
  setup/func/slow_1p08V_125C: 0.075535 ns, u_vlan.g_memory[2].answer_record[12]$_DFF_PP0_/Q to u_slice3/vrsp_record[38]
  hold/func/fast_1p32V_m40C: 0.058198 ns

The floorplan check reads 61.58 % on it. The whole sign-off of both levels on this design is in record
r21.
