DRC markers of the top's GDS
============================

The top's whole sign-off of record r07 left two kinds of DRC markers in its merged GDS: 16,384
``metal1_pin`` off-grid markers inside the slices, and 28 M1.e markers along the pin edges of the
top's SRAM rows. Both were reproduced with the kit's KLayout deck alone on the GDS of record r07, and
both have their cause in the flow: the first in the GDS merge, the second in the floorplan. The top
was then built again from its floorplan with both fixes, on the slice views of record r07, and the
same deck was run on the new GDS.

Off-grid Metal1 pins
--------------------

No placement is off the grid. Every SRAM and slice lies on the 5 nm grid with the same origin and
orientation in the DEF, the database and the GDS (for example VLAN 2 is ``FS`` at (0.96, 930.10) um
in the DEF, ``MX`` with origin (0.96, 1048.88) um in the database and ``m0`` at (0.96, 1048.88) um in
the GDS; each slice's ways are ``N`` at y = 338.60 um and ``FS`` at y = 3.78 um). The SRAM's GDS
outline equals its LEF size of 784.48 x 118.78 um at origin 0, but for the n-well, which reaches
0.225 um past the pin edge.

The markers are the kit's own. Cell ``RM_IHPSG13_1P_BLDRV`` of the SRAM carries a Metal1 pin shape with
its edges at x = 0.001 and 0.601 um, 256 times in each SRAM. Their four corners give 1,024 markers for
each SRAM, and the 16 SRAMs of the four slices give 16,384. The kit's deck finds the same 1,024 in each
of the top's own four VLAN SRAMs and in the MEP SRAM. Sign-off checks the kit's macros as black boxes,
which these five are, but the slices' sixteen were not the kit's cell by name: the merge in the GDS
step reads each SRAM from the kit and once more inside the slice's GDS, and the reader keeps the second
copy as ``RM_IHPSG13_1P_256x64_c2_bm_bist$1``, with its subcells renamed too. The copy is identical to
the kit's cell (the flat XOR of every layer is empty and the texts agree). The GDS step now points the
copy's instances at the kit's cell and removes the copy, and it stops if the copy is still placed
afterwards (seen to fail once with the repointing taken out).

Metal1 beside the SRAM rows
---------------------------

The 28 markers are 22 places, since the tiled run counts six of them twice where they cross a tile
line. Each is a top-level signal wire on Metal1, 0.16 um wide on the track at y = 1181.04 um below
VLAN 0, VLAN 1 and the MEP SRAM (19 places, nets such as ``net14410`` and ``net2561``) or at
y = 1049.16 um above VLAN 2 and VLAN 3 (3 places). It runs 0.20 um from the SRAM's own Metal1 along
the pin edge, the shapes of its column flip-flops, which are 10.2 um wide. M1.e asks 0.22 um beside
Metal1 wider than 0.30 um over more than 1 um.

The router sees each SRAM as one Metal1 obstruction over its outline and spaces that as a
minimum-width shape, 0.18 um away. Whether it lays a wire 0.20 um from the edge depends on where the
edge falls between the Metal1 tracks (pitch 0.42 um from the die origin). The top's floorplan places
the rows one halo (4.0 um) from the slices, in these lines of its SRAM section::

  set upper [expr {$band_north - $macro_halo - $vlan_height}]
  set lower [expr {$band_south + $macro_halo}]

Both leave the pin edges 0.28 um from the nearest Metal1 track outside the SRAM, the one distance
between 0.26 and 0.30 um at which a wire meets 0.18 um and misses 0.22 um. The slice places its rows
on the core edges, where the pin edges are 0.08 um from a track, which the router then leaves
empty. The floorplan now gives each of the top's SRAMs a Metal1 obstruction 0.04 um larger than its
outline, so that the router's 0.18 um from it are 0.22 um from the SRAM, whatever the rows'
positions. The obstructions stay in the database; the GDS step ignores them with a warning
(``No mapping for layer 'Metal1', purpose 'BLK'``).

Rebuild
-------

The top was built again from its floorplan in a build folder of its own (``make LEVEL=maduraite_fe
final``, 4 threads, 21 minutes from floorplan to GDS), on record r07's synthesis netlist and slice
views. The floorplan report is unchanged, and the router again ends with no violation.

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - Record r07
     - Rebuilt
   * - setup WNS after routing, flow's own report
     - -0.040 ns
     - -0.039 ns
   * - setup TNS
     - -0.925 ns
     - -0.707 ns
   * - hold WNS
     - +0.033 ns
     - +0.035 ns
   * - router violations
     - 0
     - 0

Markers
-------

The off-grid table ran on the whole GDS and the Metal1 table on a window of y = 925 to 1305 um across
the die, both flat on 2 threads. Clipping leaves slivers of Metal1 on the window's edges, which M1.a
finds on both GDS files; they are listed apart.

.. list-table::
   :header-rows: 1

   * - Markers
     - Sign-off, record r07
     - Kit's deck, record r07's GDS
     - Kit's deck, rebuilt GDS
   * - ``metal1_pin_Offgrid`` in the slices' SRAMs, copy ``$1``
     - 16,384
     - 16,384
     - 0
   * - ``metal1_pin_Offgrid`` in SRAMs under the kit's names (black boxes in sign-off)
     - not counted
     - 5,120
     - 21,504
   * - M1.e beside the SRAM rows
     - 28
     - 22
     - 0
   * - M1.a on the window's edges
     -
     - 98
     - 97

The off-grid table took 723 s on record r07's GDS and 679 s on the rebuilt one, and the Metal1 window
212 s and 188 s. Merged again from record r07's DEF with the new GDS step alone, the GDS already gave
the rebuilt one's off-grid counts (718 s).

The kit's whole deck (its default tables in deep mode, 4 threads) then ran once on the rebuilt GDS,
in 2,520 s::

  KLayout DRC run for tables 'main' completed in 2514.97 seconds

It reports one class alone, ``metal1_pin_Offgrid``, with 24 markers as deep mode counts them (once
for each cell context): 16 in the kit's cell ``RM_IHPSG13_1P_BLDRV`` and 8 in its copy inside the MEP
SRAM, ``RM_IHPSG13_1P_BLDRV$1``. These are the kit's own pins inside the SRAMs described above. No
other rule, M1.e included, has a marker. The deck's density and antenna rules are not part of its
main tables and were not run.

Not run
-------

Sign-off's drc check itself was not run on the rebuilt GDS (its three deck runs together take more
than the 4 threads that this run had), so the counts under sign-off's handling of the kit's macros are
inferred from the GDS that its run of record r07 checked, which holds the sixteen renamed copies and
none of the five SRAMs under the kit's names. The row of the top's drc check in the pending list stays
until that check passes on a rebuilt GDS. The top's other checks were not run on the rebuilt layout,
and the main build folder was not written. The slice's database of record r07 had been replaced by a
newer build before it was read, so its placements were compared in the DEF and the GDS alone.
