The top's clock trunk through the band
======================================

With the top signed off (record r18), the project's clock-slew check failed at the slow corner on three
pins of the top's band trunk, whose runs of up to 1,600 um pass through the crowded strip between the
VLAN rows and detour there::

  FAIL func/slow_1p08V_125C: clock slew 0.299 ns at clock_band1_2_1/A, limit 0.25
  FAIL func/slow_1p08V_125C: clock slew 0.300 ns at clock_band1_6_1/A, limit 0.25
  FAIL func/slow_1p08V_125C: clock slew 0.316 ns at clock_band_feed_1/A, limit 0.25

The top's trunk buffers now stand at most 500 um apart. Runs of 800 um were tried first and still left
0.254 and 0.256 ns at two split buffers. The slice's tree is unchanged, and the top's whole run was made
again (``signoff run signoff/maduraite_fe.toml --record`` at commit b2e5f16).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,600 um runs (r18)
     - 800 um runs
     - 500 um runs (this run)
   * - worst clock-tree slew at slow
     - 0.316 ns, 3 pins over
     - 0.256 ns, 2 pins over
     - 0.228 ns (inside a slice), none over
   * - top setup / hold, sign-off
     - +0.080 / +0.006 ns
     - +0.246 / +0.077 ns
     - +0.257 / +0.077 ns
   * - top clock latency at slow, skew
     - 2.58 ns, 0.67 ns
     -
     - 2.65 ns, 0.50 ns
   * - top verdict
     - SIGNOFF PASS, 31 checks
     - not run whole
     - SIGNOFF PASS, 31 checks

The figures of the middle column come from a partial run (``--only antenna,routing,slack,electrical,
parasitics``).

On this layout every project check passes but the floorplan and scan check, which fails only the
top's utilization (52.7 % against 62 %): flat timing in every mode (setup +0.101 ns at slow, hold
+0.035 ns at fast), SRAM path margin, clock slew (worst 0.228 ns, inside a slice), scan shift through
every chain of both final netlists, the four-state reset runs, IR share and TopMetal2 spacing. Both
levels pass ``signoff run --release`` (slice 29 checks, top 32). ``make ci`` in a clean clone with an
empty home folder passed its nine steps, with the floorplan check open, and rebuilt the final DEF and
netlists of both levels byte for byte as signed off. ``make handoff``, ``make handoff-check`` and
``make mbist-sim`` pass on these layouts (memory test 5,127 cycles on both final netlists, the planted
faults found).

Not run: ``make signoff`` itself from a clean checkout; the whole runs were made on the build folder
that the same commits had built step by step.
