Window depth against the spine
==============================

The requirements plan a reorder window of 32 entries and accept 8 to 40. Release 1.0 had 16, chosen in
record r15 for the outline. At 32 entries a slice is 22,817 cells (486,932 um2 after synthesis, 585,226
um2 after the scan swap), and at 63 % it is a stripe of 2,966.88 x 453.60 um (118 rows). Four such
stripes, the band and the top's rows at 62 % make a 3:2 die of 3,192.00 x 2,128.14 um (6.793 mm2),
inside the 7 mm2 outline. That die leaves a spine of 192.8 um (197.8 um between the slices' east edges
and the die's) and a strip of 60.6 um.

In a 3:2 die whose size is set by the slices at 63 % and the top at 62 %, the spine is what is left of
the die's width once the slices are laid, so it can only widen if the slices or the band give up area.
Each slice's request bus, the shared answers and the crossbar's own wiring must cross the spine at the
band's edges, and the top's detailed routing had closed with about 3.0 nets a micron there (record r20).

The tracks across each band edge of the spine are those of the vertical layers that the top routes,
Metal2 and Metal4 every 0.48 um and TopMetal1 every 2.28 um, of which a TopMetal1 wire of least width
and spacing takes every second one. The top's TopMetal1 straps, 2.2 um wide every 25.2 um, and their
via stacks down to the rails take about 5.5 tracks of Metal2 and of Metal4 and 3 of TopMetal1 each.

.. list-table::
   :header-rows: 1

   * - Spine between the slices' east edges and the die's
     - Metal2 and Metal4, each, free of straps
     - TopMetal1 wires
     - Tracks
   * - 197.8 um (32 entries)
     - 368
     - 31
     - 767
   * - 243.4 um (20 entries)
     - 452
     - 38
     - 942
   * - 271.7 um (18 entries)
     - 505
     - 43
     - 1,053

Nets are counted by ``scripts/cut_nets.py`` from the global router's guides (or the routed wires
where named), at the north edge of slice 1 and the south edge of slice 2.

Attempts at 32 entries
----------------------

Every attempt below used the same slices at 32 entries and was judged at global route, where the flow
now can stop (``GLOBAL_ROUTE_ONLY``) with its guides.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route
     - Nets at the band's south and north edges
   * - A. Present topology, the die that 62 % gives
     - 10,769 gcell edges over the adjusted capacity by 17,837 tracks (all with free tracks), up to
       151 % near the spine beside slice 3
     - 805 and 853 (4.07 and 4.31 a micron)
   * - B. Each bank's share of the crossbar in a region beside its slice, reaching 150 um toward the
       band
     - failed: 46,089 edges short of free tracks, up to 3,502 %; 4,503 nets must leave the band's
       east end through 2,561 tracks
     - not counted
   * - C. Software and OAM ports above slice 3 and most test ports below slice 0, routed over the
       slices' east ends on TopMetal1; VLAN requests leave each slice at its west edge into the port
       column, which runs on through the band
     - failed: 1,991 edges short, up to 428 % where the software wires ran along the die's north edge
       to their buffers and interface at the spine's north end; 1,023 nets across the strip beside
       VLAN 1 and 3 against 634 tracks
     - not counted
   * - D. As C without the VLAN change, the corridor ports on TopMetal1 in the gaps between the
       slices' straps, their buffers at the band's edge and the register interface in a small band
       region
     - 8 edges short, 11,445 tracks over 115 %, up to 202 % at the spine beside slice 2; with no
       layer reserve, 13 edges short and 17,986 tracks over
     - 769 and 828 (3.89 and 4.19)
   * - E. As D, each bank's share of the crossbar in a region at the spine's east side sized for 65 %
     - failed: 31,701 edges short, up to 1,147 %
     - not counted
   * - F. As D, the crossbar in two halves (banks 0 and 1 south of the band, 2 and 3 north of it, with
       their output stages and every unnamed cell that joins them), each in the spine on its side and
       100 um into the band
     - failed: 5,364 edges short, up to 816 % at the band's west end, where the rest of the top was
       pushed
     - 801 and 874 (4.05 and 4.42)
   * - G. As D, requests without the bucket: the bank derives it from the key with the hash's CRC
       (8 bits fewer on every request link and queue entry, 288 registers fewer at each level), in a
       die that 62 % gives (6.614 mm2, spine 180.3 um, since the top is smaller)
     - 82 edges short, 10,787 tracks over 115 %, up to 161 %
     - not counted

Attempts B, C, E and F change where the logic that crosses the spine is placed, C, D and F change
the topology of the floorplan (ports over the slices, VLAN traffic through the column, a crossbar split
about the band), and G changes the logic that crosses the spine. None brought the spine within its
tracks. The counts at A show why. Of the 805 nets at the band's south edge, 347 belong to crossbar
queues, 132 to request registers and 77 to answer registers. Timing-driven placement puts each queue
between the slice that writes it and the arbiter that reads it, and repair builds each request bit's
fan-out to eight queue entries as a tree that can cross a band edge more than once, so the crossbar's
requests cross at about 560 nets where the ports alone would cross at 320. The crossbar holds about
0.29 mm2 of cells, more than the spine's 0.36 mm2 can take at 62 %, so it cannot be kept beside the
band. Regions in the router's placer close their rows to every other cell, which is what sank B, E and
F. G also narrows the spine, because a smaller top at 62 % gives a smaller die, and it costs the slice
0.6 ns of setup at synthesis (the bucket's CRC lies on the bank's arrival-cycle issue path), -0.38 ns
after routing.

The ports over the slices (D) took about 30 nets off each band edge, but at 18 entries detailed
routing with them still had 38,651 violations after five passes, where the same top with its ports
above and below the spine routed clean in eleven passes. They were taken out again.

The largest depth that fits
---------------------------

Smaller windows give narrower stripes and so a wider spine. The depths below were laid out with the
ports of D where marked, the others with the ports above and below the spine as in release 1.0. Each
row's die is the one that 62 % gives; its slices are at 63 %.

.. list-table::
   :header-rows: 1

   * - Depth
     - Slice rows, die, spine, top utilization
     - Global route
     - Detailed route and sign-off
   * - 28, ports of D
     - 115, 3,124.32 x 2,086.56 um (6.519 mm2), 203.4 um, 61.9 %
     - 2 edges short, 10,429 tracks over 115 %
     - not run
   * - 24, ports of D
     - 112, 3,061.92 x 2,044.98 um (6.262 mm2), 214.9 um, 61.7 %
     - no edge short, 4,794 tracks over 115 %, finished with congestion
     - not run
   * - 22, ports of D
     - 111, 3,027.84 x 2,022.30 um (6.123 mm2), 239.8 um, 61.3 %
     - no edge short, 6,483 tracks over 115 %, finished with congestion
     - not run
   * - 22
     - as above
     - no edge short, 1,045 tracks over 115 %, finished with congestion
     - not run
   * - 21
     - 110, 3,009.12 x 2,007.18 um (6.040 mm2), 239.8 um, 61.9 %
     - 4,288 edges over by 5,298 tracks, all with free tracks
     - clean; flow +0.133 ns setup, but sign-off -0.111 ns on six VLAN answers into slice 0 and one
       slice input at 1.006 ns of slew
   * - 20, ports of D
     - 109, 2,991.36 x 1,995.84 um (5.970 mm2), 238.4 um, 62.0 %
     - 3,932 edges over by 6,519 tracks, all with free tracks
     - 58,331 violations after the first pass, 16,449 after the fifth; stopped
   * - 20
     - as above
     - 4,094 edges over by 5,093 tracks, all with free tracks
     - clean after 17 minutes; flow +0.025 ns setup, sign-off -0.062 ns on a crossbar answer into
       slice 0; with routed repair aiming 0.1 ns up, flow +0.182 ns and sign-off +0.0006 ns (a VLAN
       answer into slice 3), hold +0.031 ns
   * - 18, ports of D
     - 108, 2,954.40 x 1,973.16 um (5.830 mm2), 266.7 um, 61.3 %
     - no edge short, 2,879 tracks over 115 %
     - 80,590 violations after the first pass, 38,651 after the fifth; stopped
   * - 18
     - as above
     - 714 edges over by 829 tracks, all with free tracks
     - clean after eleven passes; flow +0.059 ns, sign-off +0.096 ns setup and +0.029 ns hold
   * - 16 (release 1.0)
     - 106, 2,911.20 x 1,942.92 um (5.656 mm2), 266.2 um, 62.0 %
     - 1,108 edges over by 1,225 tracks, all with free tracks
     - clean after three passes; sign-off +0.054 ns

At 20 entries the routed top has 752 and 782 nets across the band's south and north edges (3.1 and
3.2 a micron) against 942 tracks, by ``scripts/cut_nets.py`` on the routed wires.
Depth 20 is the largest whose top routes clean and passes sign-off: 21 misses sign-off's setup by
0.111 ns on answers that run from the band to the far slices, and 22 leaves the global route congested.
The window therefore stays at 20 entries, the slices at 109 rows, and the top's routed repair aims
0.1 ns up for setup, since the answers into the far slices read up to 0.18 ns worse at sign-off than
at repair.

At 20 entries a slice is 17,887 cells after synthesis (457,788 um2 after the scan swap), and the
top's cells are unchanged.

What was not done: no attempt moved the crossbar's queues into the banks, ran the crossbar's requests
in two beats (which would raise the latency to the bound of 13 cycles) or registered each slice's
requests beside it before they fan out (a second crossbar stage). Each of these is a change of the
architecture's crossbar, for which the model-checked message protocol and the flush budget were
derived, and none could be verified within this release.
