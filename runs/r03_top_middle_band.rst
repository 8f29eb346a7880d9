Top floorplan with the band in the middle
=========================================

The band with the VLAN and MEP SRAMs moved between slices 1 and 2, the slices abut in pairs, and
the die stays 3:2. All runs below use the slice outline of 3061.92 x 461.16 um unless noted.

Spine of 188 um
---------------

Sized from the top's cells at 62% utilization, the die was 3255.36 x 2173.50 um (7.08 mm2,
61.8%), with a spine of about 188 um and a strip of 76 um between the SRAM rows. Placement met
setup (WNS +0.223 ns). Global routing stopped again::

  [WARNING GRT-1285] 3246 nets must cross the edge of the area from (3052.8, 576.0) to
  (3255.4, 1699.2) um, but at these settings the router counts 2228 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

Every row of gcells across the spine, beside all four slices, asked for 800 to 900 upright
tracks against 538 (Metal2, Metal4 and TopMetal1, 30% kept back). Each slice has about 445 nets
of its own on its east edge besides the results (control 161, crossbar requests 84 and answers
21, bank requests 84 and answers 14, VLAN 60, test 20), so about 1,000 nets run upright beside
slices 1 and 2. The middle band halved the demand of the north band, but the spine offers only
about 4.1 tracks a micron.

Wider spines
------------

The spine was then given its own width and the die grew around it. The global router keeps back
15% of each layer.

+-------+--------+-------------+-------+---------------------------+---------------------------+
| spine | slice  | die         | util. | global route              | detailed route            |
| (um)  | rows   | (mm2)       | (%)   |                           |                           |
+=======+========+=============+=======+===========================+===========================+
| 260   | 120    | 7.38        | 46.1  | passed, 9881 edges over   | 102637 ... 107808 after 7 |
|       |        |             |       | by 15531 tracks           | iterations, stopped       |
+-------+--------+-------------+-------+---------------------------+---------------------------+
| 320   | 120    | 7.66        | 37.6  | passed, 1765 edges over   | 55708 down to 45 to 180,  |
|       |        |             |       | by 2262 tracks            | no better after 24        |
|       |        |             |       |                           | iterations, stopped       |
+-------+--------+-------------+-------+---------------------------+---------------------------+
| 380   | 120    | 7.94        | 31.7  | passed, 411 edges over    | 18715 to 1                |
|       |        |             |       | by 443 tracks             |                           |
+-------+--------+-------------+-------+---------------------------+---------------------------+
| 380   | 125    | 7.38        | 46.1  | passed, 2046 edges over   | 49933 ... 28929 after 4   |
|       |        |             |       | by 2652 tracks, tightest  | iterations, stopped       |
|       |        |             |       | in the 45 um strip        |                           |
+-------+--------+-------------+-------+---------------------------+---------------------------+
| 320   | 123    | 7.33        | 48.2  | passed, 4754 edges over   | 63769 to 0 (17 minutes)   |
|       |        |             |       | by 6097 tracks            |                           |
+-------+--------+-------------+-------+---------------------------+---------------------------+

Taller slices (123 rows give 2987.04 x 472.50 um) narrow the stripes, so the same die carries a
wider spine. The 380 um spine with 120-row slices is the flow's setting, because it routes in
about two minutes.

Routed top, spine of 380 um
---------------------------

The die is 3447.84 x 2302.02 um (7.94 mm2), the strip 204 um and utilization 31.7% at the
floorplan.

+--------------+-----------+-----------+-----------+-------------+
| Stage        | WNS (ns)  | TNS (ns)  | hold (ns) | utilization |
+==============+===========+===========+===========+=============+
| placement    | +0.308    | 0         | -0.800    | 35.9%       |
+--------------+-----------+-----------+-----------+-------------+
| clock tree   | -0.120    | -0.181    | +0.009    | 38.9%       |
+--------------+-----------+-----------+-----------+-------------+
| routing      | -0.255    | -4.455    | +0.042    | 41.4%       |
+--------------+-----------+-----------+-----------+-------------+

Global routing left 411 gcell edges over the adjusted capacity by 443 tracks, none over the free
tracks. Detailed routing went from 18715 violations to 1, a Metal5 spacing between a top wire and
the east edge of u_slice1 at (3062.2, 882.7) um. No antenna violation is left, and the TopMetal2
spacing check passes on the GDS. The clock tree is balanced to the slices' insertion delay (top
registers at about 5.8 ns, slice clock pins at about 1.9 ns).

The failing setup paths start at the rst_n port::

  5.82 ^ input external delay
  6.45 ^ u_core_reset.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
  -0.25   slack (VIOLATED)

The port's input delay follows the clock's mean arrival (5.82 ns, because the tree is balanced
to the slices), while the reset's bound of one period ignores clock latency. Only 0.58 ns is left
to reach the synchronizer from the north edge.

The floorplan check fails on utilization (31.35% against 62%) and on the band, which it reads as
a channel of 449.8 um between u_slice1 and u_slice2. Sign-off, IR drop, DRC and LVS of the GDS
were not run.
