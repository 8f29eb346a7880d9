Top routing in a die of 5.7 to 5.8 mm2
======================================

The final logic of the 16-entry window synthesizes to 412,304 um2 a slice after the scan swap, so
stripes of 106 rows (2,617.44 x 408.24 um) start at 63 %. The top's floorplan then gives a die of
2,926 x 1,954 um. Three tops were built on these slices (commit 27018d2 with the settings below),
each to detailed routing.

.. list-table::
   :header-rows: 1

   * - Top
     - Die
     - Spine, strip
     - Utilization
     - Global route
     - Detailed route
   * - strip of 68 um, MEP SRAM beside VLAN 1, no port column
     - 2,926.08 x 1,954.26 um, 5.718 mm2
     - 302.7 um, 68.2 um
     - 58.8 %
     - 968 edges over by 1,149 tracks, 17 short of free tracks near (1540.8, 1080.0) um
     - 39,984 to 25,091 in four passes, then 33,542; stopped
   * - strip of 68 um, MEP SRAM at the spine, 26.4 um port column
     - 2,926.56 x 1,954.26 um, 5.719 mm2
     - 276.8 um, 68.2 um
     - 58.8 %
     - failed (GRT-0116): 714 nets across the strip's west end against 388 tracks
     - not run
   * - strip of 80 um, MEP SRAM beside VLAN 1, 26.4 um port column
     - 2,948.64 x 1,969.38 um, 5.807 mm2
     - 298.9 um, 83.3 um
     - 53.7 %
     - 1,660 edges over by 1,906 tracks, all with free tracks
     - 35,003 to 0

The congestion report of the first top puts the crowded edges at the strip's east end and above the
MEP SRAM (x 2,200 to 2,400 um, y 1,050 to 1,150 um), where the VLAN stage's strip and the control
block meet the spine. About 750 nets run along the strip, against about 780 horizontal tracks in a
strip of 68 um. Moving the MEP SRAM to the spine freed nothing there and sent the strip's nets round
its west end instead. A strip of 80 um is the smallest that routed, so the floorplan now keeps 80 um.

The top then starts at 53.7 % against the specification's 62 %. Its cells (548,000 um2 after the scan
swap) need 0.88 mm2 of free rows at 62 %, but the spine and the strip that routing needs leave about
1.0 mm2 in any 3:2 die around these slices. The top's region is sized by its wires, not its cells.

Not run: timing sign-off, DRC and LVS of these tops. The 5.807 mm2 top was built in a scratch folder
with the port column left empty, because the column's buffers were not yet part of the flow.
