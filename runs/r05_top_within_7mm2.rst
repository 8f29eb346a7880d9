Top floorplan after the management link
=======================================

With FDB management on a one-bit link each way, each slice has 396 nets at its east edge, 139 fewer
than before. Of these, 151 are shared by all four slices (VLAN answers 96, crossbar answer lanes 44,
control 9, the scan enable and the test start), so each slice brings 245 nets of its own. On the placed
top, the nets whose pins lie on both sides of a line across the spine number about 800 beside slice 1
and 906 to 970 beside slice 2, against 1,050 and 1,144 in the routed 380 um spine of the last record.
The spine is now sized from that count. Detailed routing closed at up to about 3.6 such nets a micron of
spine, so the spine must be about 268 um wide.

Within 7 mm2
------------

At the specification's outline the die is at most 3240 x 2160 um. The slices then leave too little of
it for the spine and for the strip between the VLAN SRAM rows, whatever their row count.

+-------------+------------------+-------+-------+-------+-------------------------------------------+
| slice rows  | die (um, mm2)    | spine | strip | util. | global route                              |
|             |                  | (um)  | (um)  | (%)   |                                           |
+=============+==================+=======+=======+=======+===========================================+
| 120         | 3236.64 x        | 161.6 | 60.6  | 70.5  | failed, 2,695 nets across the spine beside|
| (3069.12 x  | 2158.38, 6.986   |       |       |       | slices 1 and 2 against 2,237 tracks,      |
| 461.16)     |                  |       |       |       | 21,475 tracks over in the spine           |
+-------------+------------------+-------+-------+-------+-------------------------------------------+
| 122         | 3236.64 x        | 212.0 | 30.4  | 70.2  | failed, 823 nets across the strip between |
| (3018.72 x  | 2158.38, 6.986   |       |       |       | VLAN 1 and VLAN 3 against 392 tracks, and |
| 468.72)     |                  |       |       |       | 9,074 tracks over in the spine            |
+-------------+------------------+-------+-------+-------+-------------------------------------------+

Taller slices widen the spine but narrow the band. With 123 rows the band no longer fits in a 3:2 die of
7 mm2. The top's cells also overfill the die. After the scan swap they take 563,977 um2, so at 62% they
need 909,600 um2 of free rows, while a 7 mm2 die leaves about 800,000 um2 beside the slices and SRAMs.
Within the outline, the top neither routes nor meets its starting utilization.

Smallest routed die
-------------------

The floorplan now stops growing for utilization at the specification's outline, but grows past it
where the spine and the strip need room, and says so::

  floorplan: die 3292.80 x 2196.18 um (7.232 mm2), spine 268.2 um, strip 68.2 um, utilization 53.8%
  floorplan: over the outline of 7.00 mm2, since slices of 3018.72 x 468.72 um need a spine of 268.0 um and a strip of 24.0 um

+-------------+--------+-------+-------+-------+----------------------+---------------------+---------+
| slice rows  | die    | spine | strip | util. | global route         | detailed route      | route   |
|             | (mm2)  | (um)  | (um)  | (%)   |                      |                     | WNS (ns)|
+=============+========+=======+=======+=======+======================+=====================+=========+
| 120 (last   | 7.94   | 380   | 204   | 31.7  | 411 edges over       | 18,715 to 1         | -0.255  |
| record)     |        |       |       |       | by 443 tracks        |                     |         |
+-------------+--------+-------+-------+-------+----------------------+---------------------+---------+
| 122         | 7.132  | 245.1 | 53.1  | 59.5  | 9,785 edges over by  | 77,246 at the first |         |
|             |        |       |       |       | 14,223 tracks        | pass, stopped       |         |
+-------------+--------+-------+-------+-------+----------------------+---------------------+---------+
| 122         | 7.232  | 268.2 | 68.2  | 53.8  | 1,313 edges over by  | 34,882 to 0 in 11   | -0.035  |
|             |        |       |       |       | 1,690 tracks         | minutes             |         |
+-------------+--------+-------+-------+-------+----------------------+---------------------+---------+
| 120         | 7.456  | 268.2 | 132.4 | 44.4  | 48 edges over by 51  | 30,709 to 40 (all   | +0.091  |
|             |        |       |       |       | tracks               | off grid, see below)| [1]_    |
+-------------+--------+-------+-------+-------+----------------------+---------------------+---------+

.. [1] Hold +0.034 ns, no antenna violation. The 7.232 mm2 run holds +0.024 ns, with TNS -0.069 ns
   and four nets over the antenna ratio.

None of the edges over their adjusted capacity lacked free tracks in the routed runs. The 120-row die
routes more easily than the 122-row one with the same spine, because its band leaves room for the top's
cells outside the spine.

Slice pins
----------

The slice's abstract turned its own wires at each pin into obstructions that reached 0.38 um into the
0.72 um pin. A top wire had 0.17 um left to land on, and 309 of the 310 Metal3 pins on the east edge had
less than 0.3 um, so top wires touched the obstruction (the Metal3 spacing markers at the east edges).
The abstract is now written with exact shapes, every shape within 3 um of the edge that overlaps or abuts
a pin is moved into that pin, and the rest of each layer is closed. Every east pin then has its full
0.72 um clear, and the 7.232 mm2 run ended with no router marker at any slice edge.

Because the slice pins now carry these shapes, a port placed at the centre of the whole pin fell off the
manufacturing grid. That caused the 40 off-grid markers at eight descriptor ports in the 7.456 mm2 run.
The port is now placed level with the pin's own rectangle, and all 520 descriptor ports of a new
floorplan lie on the grid. The route was not repeated.

Floorplan check
---------------

The check now reads a gap between slices that holds SRAMs of the top as a band::

  ok   macros: band of 313.7 um with 5 SRAMs between u_slice1 and u_slice2

With the SRAMs moved out of the gap, it still fails::

  FAIL macros: channel of 313.7 um between u_slice1 and u_slice2, limit 40.0

Utilization fails, at 52.87% against 62% in the 7.232 mm2 die.

Not run
-------

The main build was not run, because no floorplan routed within 7 mm2. GDS, sign-off, IR drop, DRC and
LVS were not run on any of these layouts. The 122-row slice was built once (route WNS +0.009 ns, hold
+0.032 ns, no router marker), without the slice's timing work since.
