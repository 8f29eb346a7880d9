Hot flush in the two simulators
===============================

The hot run (seed 1) gave 1,180 flush cycles in the sign-off command's bench, which runs in the
two-state simulator (Verilator), and 1,158 in ``make bench-four-state``. Both runs passed. The bench
was built in both simulators with a temporary monitor bound at the top's ports, which printed the
handshakes and data of every cycle, and with a line for every call of the random generator. The two
traces were compared from the first reset on.

First difference
----------------

The ports agree up to the flush run. The table fill ends at cycle 5,371 and the flush request
arrives at cycle 7,331 in both, with the same register traffic. The first differing item is the
first descriptor offered for the flush, accepted at cycle 7,310 (two-state first, then four-state)::

  < A 7310 p0 c6aa32d021a938ed53ba768d00a34e2c
  > A 7310 p0 c6aa32d021a992da578840f500a1de13

The destination (the hot gateway) and the VID are equal, while the source address and the PCP,
buffer and length bits differ. The generator calls agree up to call 119,794. At 46,647.42 ns, when
the test builds the 600 descriptors of the flush, the four-state simulator makes 1,800 draws (three
a descriptor) and the two-state simulator 6,030. Its generated code for::

  if (hot) desc = make_desc(hot_mac, random_unicast(), 12'd10);
  else desc = random_desc(1);

is one select on the 128-bit ``desc`` whose two operands are both evaluated, so every hot
descriptor also made the 5 to 8 draws of ``random_desc``. The hot descriptors then carried other
source addresses, the learn writes fell on other buckets, and the sweep met a different load.

The design is not involved. With the bench fixed, every port of the top is equal in every cycle
after the first reset, in all twelve runs, and no RTL was changed.

Other differences
-----------------

The same comparison over all twelve runs found three more faults of the bench. All of them change
the stimulus of one simulator against the other:

- ``make_desc(random_unicast(), random_unicast(), 12'd4095)`` in the core reset checks
  (core_reset, both_resets, table_clear), and ``make_desc(traffic.pool[random_below(256)].mac,
  random_unicast(), ...)`` in protection and flush_join. The two-state simulator evaluates the
  arguments last to first, so destination and source swapped
  (``205c64483b4c38915537835dfff04e48`` against ``38915537835d205c64483b4cfff04e48`` at cycle 4,214
  of core_reset).
- The background traffic was drawn by a process of its own that woke on ``cycle_done`` together with
  the test. The two-state simulator ran it first, and the four-state simulator ran the test first.
  In both_resets the two-state run accepts descriptors on ports 1 and 3 at cycle 7,466 that the
  four-state run does not.
- The idle data of a port was a concatenation of four draws. The two simulators placed the words
  in different orders, which no result shows, since ``descN_valid`` is low.

Changes to the testbench
------------------------

Every change is in tb/fe_tb.sv.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The flush loop offers the descriptor in each arm of the if-else.
     - The two-state simulator made the draws of both arms (hot and workload runs).
   * - ``offer_to_station`` draws the destination before the source, and the core reset checks draw
       the destination in a statement of its own.
     - The simulators evaluate the arguments of ``make_desc`` in opposite orders (protection,
       flush_join, core_reset, both_resets, table_clear).
   * - Background traffic is drawn in the clock process before ``cycle_done``.
     - Its own process raced the test on ``cycle_done`` (both_resets).
   * - Idle data is drawn word by word.
     - The simulators order the operands of a concatenation differently.
   * - Every run ends with a ``digests:`` line.
     - Two logs can be compared at a glance.
   * - ``+trace_ports`` prints every accepted descriptor, result, flush request and APB access with
       its cycle.
     - The first differing line locates a divergence.

The four-state simulator evaluated only the taken arm and the arguments from first to last, so its
stimulus is unchanged apart from the idle data and both_resets, and its figures for all twelve runs
stay as they were. The rules are now in the testbench section of the specification.

Before and after
----------------

Flush cycles of the hot and workload runs, seeds 1 to 5, all with no stall of the parsers:

======== ==== ================= ================== ==================
Run      Seed Before, two-state Before, four-state After, both
======== ==== ================= ================== ==================
hot      1    1,180             1,158              1,158
hot      2    1,180             1,180              1,180
hot      3    1,183             1,183              1,183
hot      4    1,183             1,183              1,183
hot      5    1,161             1,183              1,183
workload 1    945               945                945
workload 2    945               945                945
workload 3    924               989                989
workload 4    946               968                968
workload 5    946               968                968
======== ==== ================= ================== ==================

The flush figure ends at the first STATUS read that shows ``flush_busy`` low, and STATUS is read
every 19 to 22 cycles, so 1,158 against 1,180 is one read. The workload's equal figures at seed 1
hid a different stimulus (11,764 cycles in the two-state run against 11,776).

After the change, the stimulus and response digests of all twelve runs are equal in the two
simulators (hot: ``stimulus 5f80ec37f43ee770 response cf9660ab66d6c4c4``). The sign-off bench
check passes at both levels with its own output folders. ``make bench-four-state`` passes all
twelve runs, and the longest window stay in a flush is still 33 cycles in the hot run and 17 in the
workload::

  PASS  bench        16 of 16 items passed, 67 s
  figures: bench_flush_cycles=945 bench_flush_stalls=0 bench_hot_flush_cycles=1158 ...
  PASS  bench        15 of 15 items passed, 52 s        (fe_slice)

The top's coverage with the changed bench stays at 99.6 % of lines and 99.0 % of branches, and its
design check passes 14 of 14 items.

Not checked
-----------

Mutants, gate simulation and power were not run with the new bench. The power figures of record
r25 come from the workload run's activity in the two-state simulator with the old stimulus.
runs/signoff.csv keeps the figures of record r25 (hot flush 1,180) until the next recorded run.
The design review's figures for the hot flush over five seeds (1,161 to 1,183, and 924 to 946 with
random addresses) are those of the two-state simulator before this change.
