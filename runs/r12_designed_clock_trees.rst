Designed clock trees at both levels
===================================

Both levels had the tree builder's stock clustering. In the slice it put a buffer every 160 um along
the 3,070 um stripe, from a clock pin low on the east edge, so the far registers sat 20 to 34 buffer
levels down and the routed slice reached 2.77 ns of mean register latency at slow, 3.20 ns at the
latest and 0.53 ns of spread. The top then delayed its own registers to match the slices' views and
overshot them: routed, its registers arrived at 4.69 ns against 3.91 ns inside the slices (pin plus
view). A path between a slice and the top shares only the first stages of the top's tree, so 5% OCV
on these long unshared branches, and the 0.8 ns offset, made most of the flat-timing misses of
record r09.

Each level now builds a trunk of its own by query on the floorplan (flow/cts_fe_slice.tcl and
flow/cts_maduraite_fe.tcl, with the shared steps in flow/cts.tcl). The slice's clock pin moved to the
middle of the east edge (a separate floorplan commit). Its trunk runs along the centre line to the
middle of the stripe and splits there in a binary tree into eight taps, on doubled Metal4 and Metal5.
Clock gates are copied for every 400 um of their registers' spread and stand beside their trees'
roots. The builder makes the gated trees first and the taps' trees after them, and the taps are then
evened out by delay buffers at their roots. At the top the trunk runs down the spine to the band's
level and splits into a binary tree over the four slice pins and a registers' branch with split trees
along the band and the spine. That branch takes shared and per-tap delay until the top's registers
reach each slice pin's arrival plus the slice's insertion from its view. ``pclk`` has a trunk of its
own to one tap among its registers.

The balanced slice tree gave the spine's requests to the bank none of the time that the stock tree's
westward lag had given them, and the slice's own setup fell to -0.50 ns at the clock-tree stage.
Registers whose worst path starts at an input and misses are now clocked two ``sg13g2_buf_2`` later
(231 registers, about 0.25 ns), which brought the stage to -0.15 ns and the routed slice to +0.24 ns.
The builder's ``buf_1`` and, at the top, ``buf_2`` are left out of the local trees, since as balancing
cells they drove three leaf buffers at 0.24 to 0.26 ns of slew.

The top first aimed at the middle of the view's earliest and latest clock-tree path. That point
stood 0.05 ns above the slice's registers at slow and 0.09 ns at fast, because the latest path holds
the slice's deliberately late registers, and flat timing missed hold at fast by 0.067 ns
(``u_out1.out_valid``, a slice result into an output stage). The top now aims a quarter of the way
from the earliest path (``clock_view_share``). The same top failed the clock-slew check at 0.263 ns,
so its inner clock buffers whose loads see more than 0.2 ns at the clock-tree stage are sized up
(421 buffers), and the worst routed pin went to 0.174 ns.

Top at the clock-tree stage (slow)::

  slice u_slice0: pin 0.750 ns, view 1.688 ns
  clock clk: shared delay buffers 1, taps up to 2.334 ns

Routed top (slow)::

  registers   6386 pins  min 2.366  mean 2.504  max 2.603  spread 0.237
  blocks         4 pins  min 0.737  mean 0.740  max 0.743  spread 0.006
  inside         4 pins  min 2.426  mean 2.428  max 2.432  spread 0.006

Flat timing and clock slew (func, slow)::

  func/slow_1p08V_125C: worst setup slack -0.057 ns, worst hold slack 0.190 ns
  func/slow_1p08V_125C: 55663 clock network pins, worst slew 0.211 ns at u_slice0/clkbuf_leaf_5_clock_split3_3_1/A, limit 0.25

Report lines, slice at the clock-tree stage (slow)::

  clock clk: taps 1.476 to 1.693 ns, target 1.693 ns
  registers behind late inputs clocked later: 231 on 64 leaves

Routed slice (slow)::

  registers   6889 pins  min 1.668  mean 1.753  max 1.851  spread 0.183
  late         231 pins  min 1.916  mean 2.000  max 2.062  spread 0.145
  capture      256 pins  min 2.011  mean 2.051  max 2.109  spread 0.098
  macros         4 pins  min 1.652  mean 1.670  max 1.688  spread 0.035

Figures
-------

Arrivals are the mean of the early and late arrival of the rising edge (derate left out) at the
register clock pins, read by flow/cts_report.tcl on each level alone. Routed figures use the route
stage's extracted parasitics. "Inside" is a slice pin's arrival plus the slice's insertion as the
top's flow reads it from the view. Flat timing ran scripts/flat_timing.tcl on both final netlists
with the route stage's parasitics of each level, in place of the sign-off run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock trees
     - Designed trees
   * - slice, register latency at slow, routed: mean, latest, spread
     - 2.774, 3.204, 0.530 ns
     - 1.753, 1.851, 0.183 ns
   * - slice, register latency at fast, routed: mean, latest, spread
     - 1.168, 1.329, 0.202 ns
     - 0.739, 0.783, 0.087 ns
   * - slice, SRAM clock ahead of the capture flops, routed, slow
     - 1.14 ns
     - 0.38 ns
   * - slice, clock-tree stage at slow: setup WNS, TNS, hold WNS
     - -0.604, -84.9, +0.034 ns
     - -0.145, -5.4, +0.025 ns
   * - slice, routed (flow's final report): setup WNS, hold WNS, cell area
     - +0.126, +0.017 ns, 752,833 um2
     - +0.244, +0.055 ns, 783,416 um2
   * - slice, worst clock-tree slew, routed, slow
     - 0.184 ns
     - 0.206 ns
   * - top, slice pins at slow, routed
     - 1.570 ns
     - 0.740 ns, spread 0.006 ns
   * - top, registers against inside the slices at slow, routed
     - 4.689 against 3.911 ns
     - 2.504 against 2.428 ns (slices' registers at 2.493)
   * - top, registers against inside the slices at fast, routed
     - 2.046 against 1.752 ns
     - 1.098 against 1.102 ns (slices' registers at 1.080)
   * - top, register spread at slow and fast, routed
     - 0.283, 0.098 ns
     - 0.237, 0.111 ns
   * - top, clock-tree stage: setup WNS, hold WNS
     - +0.014, +0.062 ns
     - +0.395, +0.030 ns
   * - top, routed (flow's final report): setup WNS, TNS, hold WNS
     - -0.040, -0.925, +0.033 ns
     - +0.387, 0, +0.031 ns
   * - top, cell area after routing
     - 712,767 um2
     - 728,799 um2
   * - top, worst clock-tree slew, routed, slow
     - 0.310 ns
     - 0.174 ns
   * - ``pclk`` registers at slow, routed: mean, spread
     - 1.419, 0.025 ns
     - 0.722, 0.039 ns
   * - flat timing, func at slow: setup, hold
     - -1.321, -0.235 ns
     - -0.057, +0.190 ns
   * - flat timing, func at fast: hold
     - -0.175 ns
     - +0.033 ns
   * - clock-slew check, worst pin at slow (limit 0.25 ns)
     - 0.344 ns, fails
     - 0.211 ns, passes (0.085 ns at fast)

The clock-slew check now reads the limit from the shared constraints that every mode sources; before,
it looked only in the mode's own file and passed with nothing to hold. It read 55,663 clock-tree pins
of the flat design in each mode and corner. On the stock trees it fails at slow with 11 pins over the
new limit (``clkbuf_leaf_0__01232_/A`` at 0.344 ns, at the top). On the first designed top it failed
with 4 pins at 0.263 ns, a ``buf_2`` that the builder used for balancing, which led to leaving
``buf_2`` out at the top. Its two cases in check-cases fail as they must.

The scripts were also run through the clock-tree stage on a slice floorplan of 110 rows (3,348 x
416 um core, from the same netlist) in a scratch build. The clock pin came out at the middle of the
east edge, the trunk again split into eight taps, and the registers' mean was 1.865 ns at slow with a
spread of 0.094 ns and a worst clock slew of 0.217 ns.

Not run, and open
-----------------

No sign-off run was made, so the figures above are the flow's own and flat timing uses the route
stage's parasitics rather than sign-off's extraction. Flat timing ran only in the functional mode;
the clock-slew check ran in all three modes at both corners. The typical corner was not measured.
The slice's insertion is about 63% of the stock tree's, not half: its far taps lie 2,900 um of trunk
from the pin, which takes about 0.9 ns in five buffer stages at slow.

Flat timing still misses setup by 0.057 ns at slow on ``u_sliceN/u_hash.xreq_mac[18]``, a path
inside each slice from ``u_ingress.read_pointer``, one of the registers behind late inputs. The
slice alone gives this path +0.229 ns with the same parasitics, and the cause of the difference was
not settled. The top's register spread at fast (0.152 ns at the clock-tree stage, 0.111 ns routed)
comes from sizing up 421 inner clock buffers after the builder's balancing, and the slice's
insertion target is met at the latest register with 0.05 ns to spare. The top's balance target
depends on ``clock_view_share`` (0.25), which was set from this slice's figures and should be read
again once the slice changes. The stamp of the clock-tree stage did not hold the level's trunk
script or the clock report, and the Makefile now lists them. runs/runs.csv has no row for this
record.
