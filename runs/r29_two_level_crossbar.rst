Two-level crossbar at 32 entries
================================

Record r22 left the window at 20 entries because at 32 the spine could not carry the crossbar. The
attempts there moved the same crossbar or took bits off its requests, and all of them crossed each
band edge with the request buses of two slices and the requests of two banks, about 320 nets before
any queue or repair buffer was counted, and 805 and 853 at global route in all.

The crossbar was rebuilt in two halves. Slices and banks 0 and 1 form the south half, 2 and 3 the
north half. Each half switches its own slices' requests to its own banks through the per-source queues
as before, and a request for the other half waits in an outbound queue of its own half. One link
arbiter a half moves one such request a cycle into an inbound queue of two entries at the far bank's
arbiter, against a credit for each inbound queue. A single request bus therefore crosses each band edge
in each direction. The slices, their ports and the bank's protocol are unchanged; only the slice's
credits now count an outbound queue where the bank is in the other half. A request between the halves
takes one cycle more, so the uncontended latency is 12 cycles.

Estimate before the run
-----------------------

The nets that the ports alone must carry across one band edge were estimated from the slice's pins and
the top's RTL: the two links with their queue selects (2 x 81), the registered pops of the inbound
queues (8), crossbar answers (about 52), VLAN requests, credits and shared answers (about 148), control
(about 37) and the test chains of the two far slices (about 36), about 440 in all. The inbound queues
add 1,232 flops, about 0.08 mm2 of cells, so the die that holds the top at 62 % grows by about
0.13 mm2 and the spine by about 30 um, to about 228 um.

Result
------

The top synthesizes to 21,711 cells (531,731 um2), 2,449 cells and 76,289 um2 more than the old
crossbar, and the floorplan gives a die of 3,226.56 x 2,154.60 um (6.952 mm2) with a spine of
227.4 um (232.3 um between the slices' east edges and the die's) and a strip of 87.1 um. The floorplan check gives the top
61.24 % and the slices, 2,966.88 x 453.60 um (118 rows) at 32 entries, 62.57 %.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old crossbar at 32 entries (r22, attempt A)
     - Two-level crossbar at 32 entries
   * - Die, spine
     - 6.793 mm2, 197.8 um
     - 6.952 mm2, 232.3 um
   * - Global route
     - 10,769 gcell edges over the adjusted capacity by 17,837 tracks
     - 1,196 edges over by 1,278 tracks, all with free tracks
   * - Nets at the band's south and north edges, guides
     - 805 and 853 (4.07 and 4.31 a micron)
     - 723 and 787 (3.11 and 3.39 a micron)
   * - Nets at the band's south and north edges, routed wires
     - not routed
     - 634 and 689 (2.73 and 2.97 a micron)
   * - Detailed route
     - not run
     - clean after 12 passes, setup +0.201 ns and hold +0.015 ns in the flow

The routed count is about 200 nets above the estimate at each edge. The placement picture shows why:
each half's queues fill the spine beside both of its slices and reach into the band, so part of the
south half's queues sit north of the band's south edge and part of the north half's south of its
north edge. Of the routed nets, 271 and 288 belong to the crossbar's requests, against about 170 that
the links alone need. The density is still under the 3.1 nets a micron at which the 20-entry top
routed clean, and the global route is at the level of the 16- and 18-entry tops of record r22.

At sign-off timing on this layout (``signoff run --only corners,parasitics,slack,clocks,electrical``),
every mode and corner meets: setup +0.076 ns at the slow corner, on a VLAN answer into slice 0
(u_vlan.g_memory[1].answer_record[7] into u_slice0), and hold +0.008 ns at the fast corner. The gap of
0.125 ns between the flow's setup and sign-off's on the answers into the far slices is that of record
r22, and record r26 traced it to the flow's extraction, which took the cuts at a tenth of their
resistance. Both levels were laid out again with the cuts at the technology LEF's values and without
the top's 0.1 ns routed setup margin. The slice's flow then read +0.106 ns setup and +0.039 ns hold,
the top's +0.006 ns and +0.063 ns, with 604 and 688 routed nets at the band's edges, and the sign-off
timing group gave the slice +0.188 ns and +0.031 ns and the top +0.017 ns (a crossbar answer into
slice 3) and +0.070 ns.

Since this crossbar fits at 32 entries, the other structures (fewer stored bits at the top, a register
per source before the fan-out, two-beat links) were not built.
