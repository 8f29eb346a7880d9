Maduraite-FE design review
==========================

The plan was reviewed before any design work by readers who had no part in it,
working concrete cases through it. A second round covered the ordering rules of
the fixed plan. Each row gives the failing case, its severity, the fix and the
test or run that covers it. The testbench runs are named by their ``+test``
argument and the project's checks by their make target.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The flop that retimes the core reset into each slice becomes a scan flop,
       so in shift the first 0 through it clears the whole slice, chains
       included.
     - serious
     - The ``test_mode`` bypass sits after the retiming flop, at each slice's
       ``rst_n``.
     - scan-sim on the final netlist, with zeros and ones at every chain
       position
   * - SRAMs start undefined or all ones. An all-ones FDB way reads valid and
       static, random MEP words declare losses, random VLAN records forward, and
       MBIST leaves its last background in every word.
     - serious
     - After every core reset all 21 macros are cleared through the functional
       ports in 256 cycles, ``descN_ready`` stays low until then, and MBIST is
       left through a core reset.
     - table_clear from random and all-ones starts, mbist followed by a core
       reset and traffic, xprop
   * - The core is reset alone while no APB access runs. Ring state and MEP
       timers are lost, traffic resumes at once and software is never told, so a
       protected ring can loop.
     - serious
     - A sticky core-reset status bit and interrupt in the ``pclk`` domain, and
       forwarding waits for an enable that software sets after reloading.
     - core_reset
   * - All four ports send to one gateway while a flush runs. A background
       engine that takes every second port cycle leaves too little for the
       gateway's lookups and learn writes, and one bucket in flight cannot keep
       the flush pace.
     - serious
     - Requests go first, the engine takes idle cycles and priority only behind
       the pace that ends a sweep by cycle 1,200, and it keeps two buckets in
       flight. The specification states the traffic for which the rate holds.
     - workload, hot, and the bank pipeline model
   * - A second flush request arrives while a flush runs and waits for it,
       ending about 2,090 cycles after it was made.
     - serious
     - A request joins the running sweep. Its ports are ORed in, each bank takes
       the new epoch, and the sweep wraps to the bucket where it joined. A flush
       pre-empts aging.
     - flush_join, with requests during a flush and during an aging sweep
   * - The top had room for far more than its content while the slices had
       almost no SRAM halo, and the upper slice estimate broke 7 mm2.
     - serious
     - The top's regions are sized from its content (spine about 190 um, north
       band about 300 um with two SRAM rows, 15 um channels), and the table is
       redone from the first synthesis.
     - first-synthesis area run in runs/, check-floorplan
   * - The SRAM read path left out the capture flop's setup. One clock leaf
       cannot hold 64 capture flops, and macro input hold reaches 1.05 ns at the
       slow corner.
     - minor
     - Capture flops along the pin edge on leaves of at most eight sinks, a
       read-data load under 15 fF, each macro clocked about 0.25 ns early with a
       pin slew under 0.2 ns, and hold repair sized for 1.05 ns.
     - sram-slack on the final layout, clock-slew

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Software reads the blocked map, a MEP loss blocks a port, and the
       software write of the old map crosses from ``pclk`` and erases the fresh
       block.
     - serious
     - Blocking is set and cleared through separate masks (BLOCK_SET,
       BLOCK_CLR). A loss sets a sticky LOSS flag, and an unblock of a port whose
       flag is set is refused with PSLVERR.
     - protection
   * - The two-bit epoch returns to an old value after four joins, so a learn
       from a lookup made before the first request is written after its flush.
     - serious
     - A new epoch is issued only when no learn carrying it is held anywhere,
       using registered reports from the slices, the crossbar and the VLAN
       stage.
     - flush_join, and the message model with four flush requests
   * - The hot-destination flush budget left out most learn writes. With every
       SA new, the gateway's bank needs more port cycles than a flush leaves.
     - serious
     - The shared-read copy is mandatory, so lookups of the gateway bucket need
       no SRAM read. The budget counts two port cycles for every learn write.
     - hot, with every SA new
   * - A table write right after a core reset is acknowledged and then erased by
       the table clear.
     - serious
     - A table command waits with PREADY low until the clear has ended.
     - table_clear, core_reset

Layout of the top
-----------------

The plan was reviewed again when the first routing of the top changed it.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the band at the north edge, every slice's VLAN and control traffic
       runs the whole spine. Beside slices 2 and 3 about 2,300 nets must run
       upright over about 1,300 tracks, and global routing stops.
     - serious
     - The band moves between slices 1 and 2, so each slice's traffic only
       travels from its own stripe to the middle. The APB, OAM and clock pins
       stay on the north edge.
     - runs r03, flow-maduraite_fe in CI
   * - Even with the band in the middle, about 1,000 nets run upright beside
       slices 1 and 2, and the spine gives about 4.1 tracks a micron, so the top
       routes only with a spine of 320 to 380 um and a die over 7 mm2.
     - serious
     - FDB management, 141 of each slice's 445 spine nets, crosses on a
       one-bit link each way, which leaves about 800 to 970 upright nets. The
       spine is sized again to 268 um, and the die of 7.46 mm2 stays over the
       limit, listed as open with what a smaller die needs.
     - flush_join and table_clear (FDB access over the link), runs r05 and r07

Sixteen-entry window and registered crossbar
--------------------------------------------

The plan was reviewed again when the reorder window went to 16 entries, the
bank queues to two entries a source, the crossbar began to register every
request before arbitration and the outline was packed within 7 mm2. The flush
with one hot destination, a flush joining a sweep, the latency, the credit
loops, a core reset in mid-traffic, tag reuse, a stalled queue manager and the
memory test hold as planned (runs hot, workload, flush_join, latency, stall,
core_reset and mbist). The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The outline of 3,016.80 x 2,014.74 um keeps slice stripes of 110 rows
       and a spine of 311 um. The top starts at 56.3 % against 62 % (run r15).
       The slice's final logic synthesizes to 16,055 cells and 342,765 um2,
       about 412,000 um2 after the scan swap against the 458,691 um2 for which
       the 110 rows were sized, so the slice starts at about 57 % against 63 %.
       check-floorplan fails at both levels.
     - serious
     - Fixed. The stripes are 106 rows (2,612.64 x 408.24 um) and start at
       63.0 %. A die of 5.72 mm2 with a 68 um strip did not route with the
       VLAN records in 16-bit lanes. With the records interleaved bit by bit
       and the port column kept free during placement, the strip needs 57 um,
       and the die of 2,911.20 x 1,942.92 um (5.66 mm2) routes clean with the
       top at 61.6 %.
     - check-floorplan at both levels, runs r16, r20 and r21
   * - The specification's floorplan and area tables still give the 7.46 mm2
       die, stripes of 120 rows and a spine of 272 um, and say that the die
       misses 7 mm2. Its count of 396 nets a slice, 151 of them shared, is
       that of 5-bit tags. With 4-bit tags a slice has about 384 nets on its
       east edge and 143 shared (VLAN answers 92, crossbar answers 40, control
       9, the scan enable and the memory-test start).
     - minor
     - Fixed. The specification's floorplan, area and spine sizing are written
       again from the routed outline, with 4-bit tags.
     - run r17
   * - The latency section places the VLAN SRAM read at cycle 3, the capture
       at 4 and the decision at 5. The VLAN queue is now written at cycle 2 and
       arbitrated at 3, so the address is sampled at 4, the data captured at 5,
       the answer registered at 6 and the window written at 7.
     - minor
     - Fixed in the specification's latency section. The window is still
       written two cycles ahead of the DA answer, so the result stays at cycle
       11.
     - latency (11 cycles)
   * - The flush budget counts copy hits as free. A copy hit takes the issue
       slot whenever the sweep is on its pace, so with one hot destination the
       sweep falls behind and ends on the pace, in 1,161 to 1,183 cycles over
       five seeds of the hot run (924 to 946 with random addresses). The hot
       case has about 70 cycles left to 1,250, not the 208 idle port cycles
       that the table implies.
     - minor
     - Fixed in the specification's flush budget, which now states that the
       hot case ends on the pace, about 70 cycles inside 1,250.
     - hot (flush cycles and stalls), with more than one seed
   * - The slice port budgets take the top's repeated wire at 0.6 ns a
       millimetre, the fastest tenth of run r07's long nets. At r07's median of
       0.81 ns a millimetre the VLAN answers to the far pin of slice 0 or 3
       (2.2 mm) need 0.3 + 0.4 + 1.78 = 2.48 ns of the top against the 2.0 ns
       they get, and the test inputs 2.28 ns against T/4 + 1.8 ns. The stated
       rule of rounding up to 0.1 ns also gives 2.1 and 1.9 ns, not 2.0 and
       1.8 ns.
     - minor
     - Fixed. The input budgets take the median rate of 0.81 ns a millimetre,
       so the VLAN answers get 2.5 ns of the top and the test ports T/4 + 2.3
       ns in and T/4 + 2.5 ns out.
     - flat-timing on the routed top with the new budgets

Interleaved VLAN records and tie cells
--------------------------------------

The interleaved VLAN word and the tie cell beside each constant load at the top
were reviewed after the utilization work (record r20) by a reader who had no part
in them, who worked the cases through the RTL, a block-level testbench of the VLAN
stage and the placed and final netlists.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A VLAN write that writes all four records of its word (the write mask
       held at all ones) passes every testbench run, because the bench's VIDs
       lie in different words and record 1 of a word is never used.
     - serious (test gap)
     - Fixed in the testbench. The latency run now writes three records of one
       word and leaves the fourth clear, reads all four back after each write,
       rewrites each while its neighbours are looked up in the next cycle, and
       sends traffic on all four VIDs. The same case runs alone as
       ``+test=vlan_word``.
     - bench (latency run), and a sign-off fault that plants the all-ones mask
       and must fail the bench
   * - The tie step connects supplies after it holds the new ties from repair,
       and the open router skips cells under dont_touch in global connection,
       so the new ties would have no supplies there. The layout's router
       connected them.
     - minor
     - Fixed. The supplies are connected before the ties are held.
     - LVS of the top (record r21)

Window of 18 entries
--------------------

The reorder window was reviewed again when ``REORDER_DEPTH`` went from 16 to 18
entries, so that ``TAG_W`` is 5 bits and the window no longer has a
power-of-two depth. The cases were worked through the RTL and the testbench at
18 entries. These hold as derived:

* A stall of ``res0_ready`` is absorbed for 201 cycles, 10 x (18 + 3) - 9. The
  output register, the skid entry, the result register and the 18 entries hold
  21 results, one of them from the descriptor in flight when the stall begins.
  The window fills with the twentieth arrival after it, ``room`` falls in that
  cycle and ``desc0_ready`` in the next. When ``res0_ready`` returns, the skid
  entry moves to the output register at that edge, the head pops in the next
  cycle, ``room`` rises one cycle later and ``desc0_ready`` one after that, in
  time for the next arrival. One cycle more delays that arrival by one cycle.
  The stall run gives exactly 201 over seeds 1 to 4 in both simulators, and 181
  and 341 with the depth set to 16 and 32.
* Tags and the head pointer both wrap from 17 to 0. The window counts entries
  from acceptance, so at most 18 tags are between issue and pop, and a tag is
  issued again only after its entry has popped, which needs its DA, SA and
  VLAN answers. Learn writes get no answer. Tags 18 to 31 are never issued, and
  would match no entry. The crossbar, the banks and the VLAN stage only carry
  the tag, and the window's decoders compare it with each entry number below
  18, so nothing assumes a power-of-two depth.
* In a flush with one hot destination the longest stay is 33 cycles and the
  window holds at most 4 entries (hot run, seeds 1 to 5), against the 180
  cycles that 18 entries allow at the rated load. The hot flush ends in 1,158
  to 1,183 cycles and the random one in 945 to 989, with no stall of the
  parsers.
* A flush joining a sweep, and a flush during aging, end within 1,250 cycles
  and leave no stale entry (flush_join, seeds 1 to 4).
* The uncontended latency stays 11 cycles (latency run).

After the review the depth went to 20 entries, the largest whose top passes
sign-off (record r22). The cases above were not worked through again at 20
entries. The testbench checks them at 20: the stall run requires 221 cycles,
10 x (20 + 3) - 9, and the tag check of the four-state runs follows tags wrapping
from 19 to 0 with 20 to 31 never issued. The stay margin at 20 is 200 cycles against the
33 measured, and the routed top at 20 entries has 752 and 782 nets across the
band's south and north edges over a 243.4 um spine, against about 940 tracks
counted as in the last row but one (about 452 on Metal2 and on Metal4 and 38 on
TopMetal1 once the ten straps are taken off), so the north edge keeps about 160.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The stall run accepted an absorbed stall within three cycles of the
       derived figure. A window that counts an entry freed in the same cycle,
       which puts ``resN_ready`` into the ``descN_ready`` path, absorbs 202
       cycles and passed every run.
     - minor (test gap)
     - Fixed in the testbench. The absorbed stall must equal
       10 x (``REORDER_DEPTH`` + 3) - 9.
     - stall (FIGURE absorbed_stall_cycles 201)
   * - The testbench checks tags only through the results. A stray answer that
       the right answer overwrites before its entry reaches the head is missed.
       A bank that answers its learn writes as DA lookups of tag 0 passed the
       workload, latency and table_clear runs.
     - minor (test gap)
     - Fixed in the testbench. Every window is followed from issue to pop. An
       answer for a tag that waits for none, a tag of 18 or more, and a pop or
       a new issue with answers outstanding fail the run.
     - every run of the bench in the four-state simulator
       (``make bench-four-state``, among ``make signoff``'s checks), and the
       stall run's tag wrap in a flush (21 results held, tags wrapping from 17
       to 0). The sign-off bench may not bind a check inside the design, so the
       tag check stands beside the occupancy probe.
   * - The stale-learn check of flush_join holds 18 learns a window where it
       held 24 at 32 entries. It still catches a bank that reports a learn in
       its capture stage under the wrong epoch, but in 1 to 3 of its 8 rounds
       over seeds 1 to 4, against 4 to 6 at 32 entries.
     - note
     - None. The case fails at every seed tried.
     - flush_join
   * - At the band's edges the spine (271.7 um) has 565 Metal2, 565 Metal4 and
       119 TopMetal1 tracks by the technology LEF's pitches, 1,249 in all. The
       11 TopMetal1 straps (2.2 um every 25.2 um) and their via stacks down to
       the rails take about 60 Metal2, 60 Metal4 and 33 TopMetal1 tracks, and
       TopMetal1 wires need every second track (width and spacing 1.64 um at a
       pitch of 2.28 um), which leaves 1,053. The routed top has 893 nets
       across the band's north edge (headroom 160 tracks, Metal4 using 489 of
       its 505) and 774 across its south edge (headroom 279).
     - note
     - None while the top routes clean. The band's north edge keeps about
       15 % of its tracks, so more nets across the spine need a wider spine.
     - cut_nets.py on the routed top
   * - The specification and the interface description still give figures of
       32 or 16 entries. The unit table gives 16 entries, the window sizes
       give 32 entries, 320 cycles of stay, a margin of almost ten and tags
       wrapping after 32, the stall table has no row for 18, the peak table
       gives a depth of 32 and a peak of 32, and the interface gives
       ``TAG_W`` = 4 for 16 entries. The random flush is given as 924 to 946
       cycles and the hot one as 1,161 to 1,183. The floorplan still gives
       106-row stripes, a 5.66 mm2 die, a 266 um spine, 384 nets a slice with
       143 shared (those of 4-bit tags) and 790 and 795 nets across the spine,
       and the slice's flow settings describe 106 rows beside ``core_rows`` of
       108.
     - minor
     - The figures were rewritten for the final 20 entries: 200 cycles of
       stay against 33, a peak of 20 (4 in a flush), tags wrapping after 20,
       221 cycles absorbed, ``TAG_W`` = 5, 945 to 989 flush cycles with random
       addresses and 1,158 to 1,183 with one hot destination, and the routed
       outline of 2,991.36 x 1,995.84 um with 752 and 782 nets across the
       spine.
     - stall, hot, workload, bench-four-state, cut_nets.py on the routed top

Crossbar in two halves and a window of 32 entries
-------------------------------------------------

The crossbar was reviewed again when it was built in two halves joined by one
link each way across the band, with inbound queues at the far banks' arbiters,
and ``REORDER_DEPTH`` went from 20 to 32, so that every value of the 5-bit tag is
issued. The cases were worked through the specification and the RTL at 32
entries, and checked by a cycle trace of the latency and stall runs, by a probe
of the crossbar's queues at every flush issue, and by the testbench in the
four-state simulator (``make bench-four-state``, and the hot, workload,
flush_join, stall, latency, core_reset and both_resets runs at seeds 1 to 5).
The nets across the spine were counted by cut_nets.py on the global router's
guides and on the routed wires of the top at 32 entries. Sign-off, the
gate-level runs and the protocol models were not run for this review. Every case
holds in the RTL, and the faults found are in the documents and in one check of
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - A stall of ``res0_ready`` at 32 entries. The output register, the skid
       entry, the result register and the window hold 35 results. The stall
       begins 6 cycles after the handshake of one descriptor, which takes one
       place, and 34 more are accepted during it, the last 334 cycles in. The
       next is offered 344 cycles in. When ``res0_ready`` returns, the skid
       entry moves to the output register at that edge, the head pops in the
       next cycle, ``room`` rises one cycle later and ``desc0_ready`` one after
       that. A stall of 341 cycles, 10 x (32 + 3) - 9, is absorbed, and with
       342 the descriptor waits one cycle.
     - none
     - None. The case holds as the specification derives it.
     - stall (absorbed_stall_cycles 341 at seeds 1 to 5, 342 back-pressures),
       and a trace of its last two trials
   * - Tag wrap during a flush with all 32 values in use. The hash and the head
       pointer both wrap from 31 to 0, and the window counts entries from
       acceptance, so a tag is issued again only after its entry has popped,
       which needs its DA answer (unless the DA is a group address), its SA
       answer and its VLAN answer. A request keeps its order per source and
       bank through the outbound queue, the link, the inbound queue and the bank
       queue, each bank answers a lookup once and a learn write never, so no
       answer of an earlier use is left in the crossbar, a bank or the VLAN
       stage. The link has no register, and the crossbar's learn report covers
       its outbound and inbound queues and its request registers, so a learn is
       reported in every cycle from the slice's request register to the bank's
       compare stage and its epoch cannot come round while it waits.
     - none
     - None. The case holds.
     - stall (35 results held in a flush, every tag reused twice), the tag
       check of ``make bench-four-state``, and a probe at 105 flush issues of
       flush_join (seeds 1 to 3) that found no queued learn with the issued
       epoch
   * - One hot destination during a flush, with the gateway in bank 0 and every
       SA new. Link 1 carries the DA lookups of slices 2 and 3 (0.2 a cycle)
       and the half of their SA lookups and learn writes that go south (0.1
       each), 0.4 requests a cycle against 1. An inbound queue at bank 0 gets
       at most 0.15 a cycle against the 0.67 of its 3-cycle credit loop, and
       each source's bank credits carry 0.5. The link takes no port cycle, so
       the bank's budget stays at most 480 port cycles for requests and 512 for
       the sweep in 1,200. While the sweep goes first a source whose bank queue
       is full fills its inbound queue, then its outbound queue, and then holds
       its parser, as with one crossbar. Every other pair keeps its own credit,
       so the link adds no head-of-line wait between pairs.
     - none
     - None. The case holds.
     - hot (1,180 to 1,183 flush cycles and no parser stall at seeds 1 to 5,
       longest stay 34 cycles and at most 4 entries in the flush, against the
       320 cycles that 32 entries allow), workload (945 to 990)
   * - A flush joining a sweep with learns in the inbound queues. The top issues
       epoch e + 1 only when no learn carries e + 1, queued learns included, and
       not within 8 cycles of the last issue. A learn of epoch e that waits in an
       inbound queue at the join reaches its bank after the bank has taken e + 1
       and is dropped at the compare. A learn at the compare in the cycle of the
       join is written with e, and its bucket is read again before the wrap
       ends.
     - none
     - None. The case holds.
     - flush_join (seeds 1 to 5, no stale entry, each request ends within
       1,250 cycles). At seeds 1 to 3 the probe saw 30 joins a run, with 26 to
       31 learn entries in the inbound queues and 34 to 38 in the other queues,
       summed over the joins
   * - Credits after reset and after scan shift or MBIST. Every credit counter
       is reset by the same core reset as the queue it counts. The slice's
       counters and the bank queues follow the slice's ``rst_n``, which the
       retiming flop clears together with the crossbar's reset and releases
       one cycle after it, while the slice's request, credit and answer
       outputs are held at 0. The link's inbound credits, the inbound queues,
       the bank arbiter's credits and the registered returned credits are all
       in the crossbar. In functional mode no reset clears one side alone.
       Shift and MBIST may leave any state, and the core reset that ends them
       clears every counter, queue entry and returned credit at once. Each
       grant pushes one entry, and each entry returns one credit (at its pop,
       or when the bank takes it at once) through registers that the same
       reset clears, so no credit is lost or doubled.
     - none
     - None. The case holds. Note that with ``test_mode`` high ``rst_n`` clears
       the top but not the slices, so functional mode is entered through a core
       reset with ``test_mode`` low, as the integration notes' mode entry states.
     - core_reset and both_resets (reset in mid-traffic, seeds 1 to 5),
       core_reset, both_resets and latency from a random start (seed 1)
   * - The latency of a far and a near DA lookup, traced cycle by cycle. A DA
       lookup of slice 0 to bank 3 is in the request register at cycle 1, the
       outbound queue at 2, the link and inbound queue at 3, the arbiter and
       request register at 4, the bank's read stage at 5, the SRAM read at 6,
       the capture at 7, the compare and answer register at 8, the crossbar's
       answer stage at 9 and the window at 10. The result register is written
       at 11 and the output register, which raises ``res0_valid``, at 12. A
       lookup of bank 1 skips the link cycle, and the output register is
       written at 11. The SA lookup leaves one cycle after the DA
       lookup and is taken by the head bypass, so a far SA also gives 12. The
       VLAN answer reaches the window at 7.
     - none
     - None. The RTL matches the specification's latency table, one cycle
       inside the bound of 13.
     - latency (12 cycles at seeds 1 to 5)
   * - Nets across the spine at the band's edges. The usable spine is 227.4 um
       wide (232.3 um between the slices' east edge and the die edge), which
       gives 473 tracks of Metal2, 473 of Metal4 and 99 of TopMetal1, of which
       wires use every second. Nine TopMetal1 straps take about 50 tracks of
       Metal2 and of Metal4 and 13 usable ones of TopMetal1, which leaves 423,
       423 and 36, 882 in all. From the slice's pins and the top's RTL, about
       480 nets must cross the south edge and 560 the north edge: the two links
       with their grants and credits (170), the crossbar answers (52), the VLAN
       requests, credits and answers (148), control (39) and test, and at the
       north edge also APB and OAM (105). The top has 723 and 787 nets there in
       the global route and 634 and 689 in its routed wires, so the north edge
       keeps 95 tracks at global route and 193 when routed.
     - none (note)
     - None while the top routes clean. Of the routed nets, 271 and 288 are
       crossbar requests against about 170 that the links need, because
       placement puts some queues of each half on the far side of the band.
       Keeping each half's queues on its own side would give back about 100
       tracks at each edge.
     - cut_nets.py on the top's guides and routed wires at 32 entries
   * - The specification's Queue and window sizes section still gives the 20
       entry figures: a longest stay of 33 cycles against the 200 that 20 entries
       allow, a peak of 20 in the peak table, and tags that wrap after 20 with 20
       to 31 never issued. The Flush budget section gives 1,158 to 1,183
       hot flush cycles and 945 to 989 random ones.
     - minor
     - Fixed in the section. At 32 entries the flush runs at the rated load give a longest stay
       of 34 cycles (hot, 17 to 20 with random addresses) against the 320 that
       32 entries allow, and at most 4 entries, over seeds 1 to 5. The window
       peaks at 32 in the stall run, every tag is issued, the stall run holds
       35 results, and the flushes take 1,180 to 1,183 and 945 to 990 cycles.
     - stall, hot, workload, ``make bench-four-state``
   * - The specification's Floorplan and Area sections still describe the 20
       entry outline: stripes of 109 rows, a die of 2,991.36 x 1,995.84 um
       (5.97 mm2), a spine of about 238 um, the nets per cut at 243.4 um (752 and
       782), the area table of 17,887 cells a slice, and the conclusion that a
       32 entry spine of 197.8 um does not route, so the window has 20 entries.
     - minor
     - Fixed in both sections. The routed top at 32 entries has stripes of
       2,966.88 x 453.60 um, a die of 3,226.56 x 2,154.60 um (6.95 mm2) and the
       cut counts above.
     - check-floorplan, cut_nets.py on the routed top
   * - The interface description gives ``TAG_W`` = 5 for a window of 20 entries,
       and a result 11 cycles after acceptance when nothing contends. A lookup of
       a bank in the other half gives 12 cycles, so a check written from the
       interface would expect one cycle too few.
     - minor
     - Fixed. The interface gives 32 entries, and 12 cycles uncontended (11 when
       both lookups stay in the source's half) within the bound of 13.
     - latency
   * - The specification's Protocol models section lists what the models leave
       out, but not the link. The message model has one crossbar queue between a
       slice and a bank, so the outbound queue, the link and the inbound queue
       with its own credits are not modelled.
     - minor
     - Fixed. The message model now sends the far slice's requests through an
       outbound queue, the link with its own credits and an inbound queue, checks
       their order and credits, and covers the inbound queue in the learn report,
       whose switch gives the epoch-wrap counterexample. The section says what
       the model still leaves out.
     - flush_join, ``make bench-four-state``
   * - From a random start state the tag check of the four-state runs fails
       before the first core reset. A random 0 in a slice's retiming flop resets
       that slice alone for one cycle, which arms the check, and the crossbar's
       and VLAN stage's answer registers still hold random valid bits, so
       answers for tags that wait for none are reported at cycles 2 to 10
       (core_reset, both_resets and latency with a random start, seed 2).
     - minor (test)
     - Fixed. The check arms on a slice reset within the top's core reset. The
       design is not at fault, because its state is undefined until the first
       core reset.
     - ``make bench-four-state`` (four-state start, where the case does not
       arise)

Hairpin filter and metal revision of release 1.3.1
--------------------------------------------------

Release 1.3.1 was reviewed as a metal-only change of release 1.3, against the
interface description of 1.3.1. Each case was traced through the cone of the
slice's drop register (``u_result.res_data[54]``) in the patched final netlist.
Its 563 inputs were set for the case, and its gates were evaluated from the cell
functions of the Liberty. The top's ID read was traced the same way through the
cone of ``apb_prdata``. The testbench of 1.3.1 was then run in the simulator with
the final slice netlist in all four slices and the top's RTL, with the final top
netlist and the slices' RTL, and with both final netlists. The shift through every
chain was simulated on the final netlists. The first slice patch had a serious
fault. The slice's spare list was changed during the review, and the rebuilt
layout was worked through the same cases, which all hold on it. Its equivalence
with the changed RTL passes. Sign-off of release 1.3.1 had not been run then;
record r33 gives it. The memory test on both changed netlists had no target then.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - A hairpin on each port, with the first slice patch. Slice s has a DA hit
       on port s, member map 1111 and nothing blocked, and the result is loaded,
       so ``_12415_`` (drop) is 0 and ``net9793`` is 1. ``net8189`` and
       ``net8161`` carry port s and ``_03202_`` is the inverse of slice_id[1],
       as the patch expects, but ``_03200_`` carries slice_id[0] itself. On
       slice 0 the nets are ``net8189`` 0, ``_03200_`` 0, ``net8161`` 0 and
       ``_03202_`` 1, which give ``eco_da_port0_equal`` 0,
       ``eco_da_port0_differs`` 1, ``eco_da_port1_differs`` 0,
       ``eco_da_port_source`` 0, ``eco_drop_next_n`` 1 and D 0, where the
       interface gives drop 1. Slices 1 to 3 also give D 0, so no hairpin is
       filtered. The patch matched p[0] != s[0] and p[1] == s[1] instead, so a
       DA on port s XOR 1 was dropped with its dest_map kept. Slice 0 with a DA
       on port 1 gives ``eco_da_port_source`` 1 and D 1, a result with drop 1
       and dest_map 0010. ``_03200_`` is the inverse of slice_id[0] in the
       synthesized netlist, but placement's repair put the inverter
       ``rebuffer8750`` in front of its driver ``_19098_`` and moved the
       inverted loads to ``net8750``. With that netlist the hairpin run gives 43
       errors (a hairpin on port 0 with drop 0, a frame from port 1 to port 0
       with drop 1, drop counters rising by 1 to 3 where 5 and 6 are expected),
       and 11 of the 12 runs of the bench list fail. All of them pass on the RTL.
     - serious
     - Fixed. In the slice's spare list ``spare_14_xor2_1_7`` now drives
       ``eco_da_port0_differs`` directly, ``spare_14_inv_1_2`` stays on its tie,
       and the comment gives ``_03200_`` as slice_id[0]. On the rebuilt layout a
       hairpin gives ``eco_da_port_source`` 1, ``eco_drop_next_n`` 0 and D 1 on
       every slice, and a DA on port s XOR 1 gives D 0. The hairpin run and the
       12 runs of the bench list pass with the final netlist in all four slices,
       and the equivalence with the changed RTL passes.
     - latency (its hairpin checks) and every run with random traffic, but on
       the final netlist only, in gatesim, equiv and rtl of the slice's 1.3.1
       configuration and in the equivalence step of ``ci-eco-fe_slice``. The
       RTL runs of CI pass with either patch. The hairpin run is not in the
       bench list.
   * - A hairpin with rule 1, from a source port blocked in the VLAN's instance
       and from a port outside the VLAN. Drop is 1, so ``_12415_`` is 1 and the
       a21oi gives D 1 whatever the comparison holds. On slice 0 with port 0
       blocked the nets are ``net9793`` 0, ``_12415_`` 1, ``eco_drop_next_n`` 0
       and D 1, and without membership ``net9793`` is 1 and D is 1. The learn
       register's cone is untouched, so learn stays 0. For a hairpin the DA port
       is the source port, so a blocked DA port is this case. A blocked DA port
       other than s is the case of the fourth row.
     - none
     - None. Rule 1 wins on every slice, with either patch.
     - latency (a hairpin from a blocked port on each port, and from a port
       outside the VLAN on port 3), in gatesim, and equiv
   * - A group DA whose head entry still holds the answer of the tag's earlier
       use, with a hit on the source port, since a group DA sets its DA answer
       done without a lookup. ``net9793`` is load and da_hit, with da_hit gated
       by the group bit and by the blocked map. Slice 0 with a stale hit on port
       0 gives ``eco_da_port_source`` 1 but ``net9793`` 0, so
       ``eco_drop_next_n`` is 1, D is the drop of rule 1 (0) and the result
       floods.
     - none
     - None. No group DA is filtered on any slice.
     - No directed check. The reference model checks the case in the random
       runs, which meet it often (at the result stage of the RTL runs, 173 times
       in latency, 194 in core_reset and 166 in protection), and gatesim runs
       them on the final netlist. Otherwise equivalence.
   * - A DA hit on a blocked port. Slice s has a DA hit on port p, p not s, with
       blocked[p] 1. da_hit is 0, so ``net9793`` is 0, D is the drop of rule 1
       (0) and the result floods. Slice 0 with port 1 blocked gives
       ``eco_da_port_source`` 0 and D 0. The first patch gave
       ``eco_da_port_source`` 1 there, and ``net9793`` 0 kept D at 0 as well.
     - none
     - None. The case holds on every slice and pair of ports.
     - No directed check. The model checks the 20 such results of the
       protection run, in gatesim. Otherwise equivalence.
   * - A hairpin whose SA entry was found on another port, with the SA answer
       taken by the head bypass. The drop register's cone reads the SA answer
       only for completion, and the change moves no pin but the D of the drop
       register, so learn and sa_moved are decided as in release 1.3. With the
       first patch the drop bit had the fault of the first row, D 0 on every
       slice where the interface gives 1. On the rebuilt layout slice 0 gives
       ``net9793`` 1, ``eco_da_port_source`` 1, ``_12415_`` 0 and D 1.
     - serious
     - Fixed with the first row.
     - No directed check, since the hairpin run has no moved SA. The model checks
       such results in the random runs (4 in latency, 50 in mbist, 294 in
       protection), in gatesim.
   * - Scan shift, capture and the memory test. The drop register keeps its SCD
       and its SCE (``scan_en``), the cells taken are gates that no chain holds,
       and the cones of the tapped nets reach no test input. In shift the
       register loads SCD, and in capture and MBIST it loads the new D, which
       only the result path reads. The shift through the 8 chains of the final
       slice netlist passes (844 and 845 flops, 6,758 in all, without the 48
       spare flops), and so does the shift through the 44 chains of both final
       netlists. The mbist run takes 5,127 cycles with both final netlists, and
       mbist_fault finds its planted stuck and bridged cells.
     - none
     - None. The patch changes no chain, no shift path and no path of the
       memory test.
     - scan-sim in the 1.3.1 part of ``make signoff``, and the mbist and
       mbist_fault runs in gatesim
   * - ``make mbist-sim`` does not run on the netlists of 1.3.1. It reads the
       hand-off netlists in build/LEVEL/handoff, which the metal-only change does
       not write, with the testbench, model and plusargs of release 1.3. That
       model has no hairpin filter, so the 67 hairpins of the mbist run's traffic
       would fail on a correct 1.3.1 slice.
     - minor (test)
     - Fixed. mbist-sim takes its bench files and design file from variables,
       as bench-four-state does, and ``make eco-mbist-sim`` runs it on the
       hand-off netlists of both changed levels with the bench of 1.3.1.
     - ``make eco-mbist-sim`` (record r33). Each level's own netlist is also
       covered by the mbist and mbist_fault runs of its gatesim.
   * - The spare flip-flops left idle. Each of the 48 spare flops of the slice
       and the 76 of the top has CLK, D, SCD and SCE on a tie-low cell and
       RESET_B on a tie-high cell of its own group, and Q without a load, in the
       netlists of 1.3 and 1.3.1. The patch moved no flop pin, and the tie cells
       of groups 14 and 23 still drive their flops. No clock, reset, scan or test
       input reaches them, so they never change state in any mode.
     - none
     - None.
     - Structure only, by check-floorplan (spare flops off the chains), the
       chain lengths of scan-sim, the spares report and the frozen check. No
       test observes them.
   * - The ID read of release 1.3.1. The read multiplexer's gate ``_22213_``, an
       AND of the ID address decode and ID[0], takes ``_15032_`` from
       ``u_revision.g_bit[0].u_high`` in place of ``_08471_`` from
       ``g_bit[0].u_low``, and the other seven straps are unchanged (bits 4 and
       5 high). The cone of ``apb_prdata`` for a read of address 0x000 gives
       0x4D46_0131, against 0x4D46_0130 on the 1.3 netlist. The slices'
       ``slice_id`` ties are 0 to 3 as before.
     - none
     - None.
     - The ID reads of the bench's runs, in gatesim of the top's 1.3.1
       configuration, and equiv. The hairpin, apb_reset and latency runs pass on
       the final top netlist, and the hairpin run fails on the 1.3 netlist with
       the metal revision named as the wrong field.

Release 1.4 power plan
----------------------

The power plan for release 1.4 was reviewed before any design work of that
release by a reader who had no part in it. Each case was worked through the plan
against the interface description and the specification, with the RTL, the
constraints, the testbench and the sign-off and clock-tree reports of the
baseline. Where a row says that the bench catches or misses a fault, the fault
was put into a copy of the RTL and the runs of the bench list were simulated,
and each bench check that a row asks for was tried in a copy of the bench. No
timing run was made for this review, so the timing rows rest on the baseline's
reports and the cell library. The testbench is held fixed for the power work
from here on, so the bench checks that the rows name are added before that work
starts.

.. list-table::
   :header-rows: 1
   :widths: 32 8 32 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Reset with the new gates closed. ``rst_n`` or ``presetn`` falls while a
       gate is closed (the result register's with no head complete, a
       configuration register's between writes) and is released with the gate
       still closed. Every register that the plan gates has an asynchronous
       reset of its own level (the slice's retimed ``rst_n``, the top's
       synchronized core reset, or the ``pclk`` reset), so it reaches its reset
       value without a clock edge and keeps it while the gate stays closed, as
       its hold multiplexer kept it before. The ``pclk`` request payload has no
       reset on purpose and keeps its value as before. The read-data capture
       registers hold zero from reset until the first read, and no stage reads
       them before then.
     - none
     - None, provided every gated register keeps its reset in the RTL, which the
       next row makes the bench check.
     - core_reset, apb_reset, both_resets and table_clear (resets in
       mid-traffic), latency (reset values after power-on), xprop (no control
       unknown after reset), bench-four-state (a register without reset reads
       unknown when read before its first write)
   * - A gated register built without its reset. After a core reset the bench
       reads back only CTRL, IRQ_STATUS, BLOCKED_LO, RINGMASK_LO, the counters
       and the tables. A copy of the RTL in which AGE_PERIOD, TICK, RINGMASK_HI
       and FDB_ADDR keep their values through a core reset passes core_reset,
       both_resets, table_clear, latency, protection and apb_reset.
     - minor (test gap)
     - Bench, core_reset run. Before the reset in mid-traffic every ``clk``
       register that software writes (AGE_PERIOD, TICK, RINGMASK_LO and HI,
       FDB_ADDR, FDB_DATA_LO and HI, VLAN_ADDR, VLAN_DATA, MEP_ADDR, MEP_DATA_LO
       and HI) is written with a value other than its reset value, and after the
       reset each must read its reset value (TICK 1,024, the others 0). The
       reads of TICK, RINGMASK_HI and FDB_ADDR fail the copy above, and the
       baseline passes.
     - core_reset, with the added reads
   * - Scan shift through the new gates. Every new gate is an ``fe_clock_gate``
       with ``scan_en`` on its test enable, so every gated flop shifts while
       ``scan_en`` is high, and in a capture cycle it loads only when its
       functional enable is high, as behind the 420 gates of the baseline. No
       flop leaves a chain. The plan says that the chains and their lengths stay
       as they are, but change 8 adds at least a held flag for each VLAN memory,
       so the top's ``clk`` chains grow.
     - minor
     - The plan lists the flops that its changes add, and the chain lengths of
       the integration notes and of the hand-off's scan port list are taken
       again from the final netlists. Nothing in the project simulates capture
       cycles.
     - scan-sim on both final netlists (44 chains, zeros and ones at every
       position, lengths reported), check-floorplan (at most 1,000 flops a
       chain, one clock a chain), the mbist run's shift and return to traffic in
       gatesim
   * - Memory test with the capture registers gated. The controllers read
       through the bank's ``capture_data``, the VLAN stage's ``read_capture``
       and the protection unit's ``mep_read_capture``, while the functional read
       enables stay low. A bank capture gate opened only by the functional read
       of the cycle before (``capture_valid`` without ``capture_shared``) leaves
       every test read at its last functional value, and the mbist run ends with
       ``mbist_fail`` 01111 after 5,127 cycles. The plan's rule that a capture
       register also opens for the test's reads prevents this.
     - none
     - None beyond the plan's rule. The gate also takes the controller's level,
       ``mbist_active`` in the bank and the macro's ``bist_enable`` in the VLAN
       stage and the protection unit, which stay high for the whole test, so the
       controllers are untouched. With that enable the mbist run passes in 5,127
       cycles and mbist_fault finds its planted cells. A gate opened one cycle
       early or one cycle late for the test's reads fails both runs.
     - mbist and mbist_fault on RTL and in gatesim, mbist-sim on the hand-off
       netlists
   * - A flush while window and queue entries are gated. Each new gate opens on
       the load condition that its hold multiplexer used, so every register
       holds as before, and the bank schedule, the sweep pace, the join and the
       learn epoch reports are unchanged. The bank's capture reloads on every
       SRAM read, flush and aging steps and a step paired with a copy hit
       included. A copy of the RTL with the bank's capture gated by
       ``capture_valid`` without ``capture_shared`` passes workload, hot,
       latency, flush_join and table_clear.
     - none
     - None. The flush of 4,096 entries keeps its 1,250 cycles, and no stale
       entry survives a joined flush.
     - hot and workload (flush cycles, no parser stall, no flushed station after
       the bound), flush_join (joins, a join during aging, learns right after
       requests, stale learns, four flushes across the epoch wrap), stall (tags
       wrapping in a flush), the tag check of bench-four-state
   * - APB reads of gated state. The plan opens the configuration registers'
       gates on an APB write, but FDB_DATA, VLAN_DATA and MEP_DATA are also
       loaded by the answer of a table read, and the blocked map is also set by
       a MEP loss. With the data registers loaded on writes alone, a table read
       returns the value last written. Latency fails at its first VLAN read
       (VLAN 10 reads 159f, written 111f), protection at its MEP read, workload
       at its first bucket check and core_reset at its VLAN read after the
       reset. ID (``pclk`` ties), STATUS (registered status inputs) and the
       counters (gated already) are not affected, and the crossing is unchanged.
     - serious
     - Each register opens on exactly its own load condition: a data register on
       its write strobe or on the done pulse of a read of its table, the blocked
       map on BLOCK_SET, BLOCK_CLR or a loss, and a configuration register on
       the write strobe of its own word, decoded from the ``clk`` side's
       registered request.
     - latency (VLAN records read back, reset values), protection (MEP read, 13
       read-write registers read twice, blocked map after each loss), the bucket
       checks of workload, hot, flush_join, table_clear and core_reset,
       apb_reset (a ``pclk`` reset in every cycle of a crossing write)
   * - Gate enables taken from late load conditions (change 1). The result
       register loads when the window's head is complete, which comes from the
       crossbar answers through the head bypass, and its flops see those inputs
       with +0.280 ns at slow (``u_result.res_data[54]`` from ``xrsp_tag[14]``),
       the learn register's with +0.398 ns. The slice's clock tree reaches its
       clock gates 575 to 709 ps before the last register of each tap, so the
       same condition on a gate's enable misses the gating setup by roughly 0.1
       to 0.2 ns for the result register and comes close to zero for the learn
       register, even with the hold logic gone.
     - minor
     - Such a register opens on an early superset that cannot load a wrong
       value, and the late terms stay in its data. The result and learn
       registers open when the head entry holds its descriptor and VLAN answer,
       the result register is free and the learn register empty. The learn
       register does not open on the learn decision, which the RTL keeps out of
       the load path on purpose.
     - sign-off setup slack at slow in every mode (gate enables are among its
       endpoints), flat-timing at slow, the bench for the superset enables
   * - Delay cells in the top's trunk (change 7). The 79 ``sg13g2_buf_16`` are
       the chains at the roots of the top's 16 taps, two to seven each, which
       the tree builder adds one at a time at the slow corner until each tap is
       within 0.05 ns of the slices' insertion (2.799 ns). The taps needed 0.16
       to 0.71 ns, about 0.1 ns a cell. An ``sg13g2_dlygate4sd3_1`` gives about
       0.55 to 0.7 ns at slow, so a tap that needs 0.16 ns ends about 0.4 to 0.5
       ns late, since the builder never takes a cell out. The top's registers
       then spread over about 0.5 ns against the 0.25 ns target, and the paths
       from the top into the slices, the worst at +0.044 ns at slow (crossbar
       answer ``g_answer[2].answer[7]`` to slice 3's ``xrsp_tag[12]``), lose
       what their tap gains. Tracking across corners is the smaller effect. Slow
       over fast is about 2.2 for the delay cell and 1.8 to 2.0 for
       ``sg13g2_buf_16``, about 0.04 ns on 0.6 ns.
     - minor
     - The chains use ``sg13g2_buf_2`` (about 0.13 ns a cell at slow, close to
       today's step), or a delay cell only for whole multiples of its delay,
       trimmed with ``sg13g2_buf_2``. No new check is needed at fast, since flat
       timing already times both levels at slow and fast in every mode.
     - flat-timing (func, shift and mbist at slow and fast), sign-off slack of
       the top in every mode and corner, clock-slew
   * - Capture flops below the new capture gates (changes 4 and 6). The flow
       clocks each SRAM's capture flops 0.25 ns after the SRAM by setting that
       latency on their clock pins, and only the taps' trees build it. The gated
       trees are built first, without it. Below a gate the capture flops come
       out level with the other registers, about 0.1 ns after their SRAM instead
       of about 0.35 ns at slow today, so about 0.25 ns leaves the read paths,
       which keep +0.555 ns in the slice and +0.554 ns at the top. About 0.3 ns
       remains against the 0.2 ns margin, but the specification's SRAM read path
       budget and its clock target (at least 0.25 ns at slow, 0.1 ns at fast) no
       longer hold.
     - minor
     - The gated trees of the capture gates are built with the capture latency
       taken as skew, as the taps' trees are, and the clock report's capture row
       shows the advance at both corners. The capture gates stand on the pin
       edge, with leaves of at most eight sinks.
     - sram-slack (setup margin 0.2 ns at slow in every mode, hold at slow and
       fast), the clock report of the layout flow
   * - Hold at the new gates, below them and between the levels after the tree
       is resized (change 2). At fast the baseline's gating hold checks keep
       +0.098 ns in the slice (a window gate enabled from the crossbar answers)
       and +0.257 ns at the top (an output gate from ``res0_ready``), and new
       enables from slice inputs, such as the result register's, stand in the
       same place. Resizing moves both levels' insertion, and the baseline keeps
       +0.042 ns (slice) and +0.060 ns (top) of hold at fast, with the slice
       ports' minimum delays of -0.3 ns as the skew allowed between the levels.
       Resizing against the constraints' 0.25 ns slew limit leaves nothing for
       routing, where the tree builder aims at 0.2 ns on register and SRAM clock
       pins and sizes inner buffers up above that.
     - none
     - None beyond the reclosure that the plan foresees, with hold repair at new
       gate enables where needed. Buffers are sized down only where register and
       SRAM clock pins stay under 0.2 ns, and the flow's step that sizes inner
       buffers up is set to leave them.
     - flat-timing at fast in every mode (both netlists with parasitics, so skew
       between the levels beyond the views shows), sign-off hold in every mode
       and corner at both levels, clock-slew at slow and fast
   * - Output stage (change 5). The output register's gate opens today on
       ``resN_ready`` or ``!resN_valid``, so ``resN_valid`` is already in it.
       What it lacks is a result to load. Read as written (load only an accepted
       valid result), the register never loads while ``resN_valid`` is low, and
       the first result after an idle cycle leaves with the old data: workload
       and latency fail at their first results. An enable without the skid entry
       (output register free and the slice's ``res_valid``) or without
       ``resN_ready`` passes workload and latency, where ``resN_ready`` is held
       high, and fails stall.
     - serious
     - The output register opens on (``resN_ready`` or ``!resN_valid``) and (the
       slice's ``res_valid`` or a full skid entry), the skid entry on skid empty
       and the slice's ``res_valid``. ``resN_ready`` takes the last input of one
       AND-OR cell, since its path to the gate has +0.147 ns at slow
       (``res2_ready``), while the slice's result register reaches the stage
       with about 2.5 ns to spare. With these enables stall passes.
     - stall (``resN_ready`` held low, 35 % random ready, four held results
       leaving back to back, absorbed stall of exactly 341 cycles), sign-off
       setup at the gate
   * - Output stage, held result. The interface requires ``resN_valid``, once
       raised, to stay high with ``resN_data`` unchanged until the transfer. The
       bench compares a result only in the cycle of its transfer, so a change of
       a held result that comes back before the transfer, or a valid that drops
       and rises again, is not seen.
     - minor (test gap)
     - Bench, every run. A cycle with ``resN_valid`` high and ``resN_ready`` low
       must be followed by ``resN_valid`` high with the same ``resN_data``.
     - stall and flush_join, which hold ``resN_ready`` low, with the added check
   * - VLAN memory, a write to the held word (change 8). The latency run
       rewrites a record while lookups of its three neighbours reach the same
       word every second cycle, then reads the word back over APB before any
       lookup of the rewritten record, and those reads refresh the word. A held
       word whose clear on the write loses to the lookup in the next cycle
       forwards the rewritten VID with its old record for as long as only that
       word is looked up, yet passes all twelve runs of the bench list and
       vlan_word. A write that never clears the flag is caught by core_reset and
       table_clear only where a management read also loads the held word,
       through the VLAN read just before software writes the record again. A
       core reset clears the flag and the capture register together, both zero
       like the cleared word, and MBIST is left through a core reset, so the
       table clear and the memory test leave no stale word.
     - serious (test gap)
     - Bench, latency run (records of one word). Once the write of record k has
       completed, while the neighbours' lookups still run, four descriptors on
       VID k from another port must get the new record. The held design above
       fails this, and the baseline and a correct held design pass it. In the
       RTL the flag is cleared in the cycle the write issues, ahead of a lookup.
       The interface's row for a VLAN write and lookups is restated for lookups
       issued after the write completes, since a held lookup reads nothing.
     - latency with the added lookups, core_reset, table_clear, mbist
   * - Outline kept while cells go (changes 1 and 3). At the floorplan (records
       r32 and r34) the slice measures 62.57 % against 63 ± 1 % and the top
       61.36 % against 62 ± 1 %, so the slice may lose about 5,300 um2 of cells
       and the top about 3,800 um2. Synthesis folds each hold multiplexer into
       the D logic of its bit (the slice's netlist has five multiplexer cells in
       all), so a bit's hold costs about one two-input cell at least
       (``sg13g2_nand2_1``, 7.26 um2). Changes 1 and 3 take at least 5,050 um2
       from a slice and 8,240 um2 from the top and add about 900 and 1,400 um2
       of gates, which leaves the top at about 60.7 % and the slice at about
       62.1 %, or 61.9 % at one ``sg13g2_a22oi_1`` a bit.
     - serious
     - Before design work the utilization is estimated from a synthesis of the
       gated RTL, and the plan states the figure it expects. Either the outline
       is derived again from the new area, with a new pin list, integration
       notes and hand-off views, or the starting utilization at the fixed
       outline is taken to the customer as a change to the requirements' 63 %
       and 62 %.
     - check-floorplan at both levels (utilization after the scan swap), in CI
   * - The workload probe of the bench binds to names inside the design: the
       bank's SRAM pin registers and stage signals (``read_valid``,
       ``share_valid``, ``compare_kind``, ``issue_shared`` and others), each
       VLAN memory's ``issue_mgmt``, ``word_data`` and ``word_mask``, the
       protection unit's SRAM pin registers, ``sweep_valid1`` and
       ``mgmt_valid1``, and the ports of ``fe_clock_gate``. With the bench held
       fixed, a change that renames or drops one of them stops the activity
       count that the plan needs for its gates. New gates are counted through
       the wrapper. A lookup answered from the held VLAN word raises no SRAM
       read, so the probe's VLAN lookups then count reads only.
     - minor
     - Release 1.4's RTL keeps the bound names with their meaning, or the probe
       is changed together with the bench checks of this review, before the
       design work.
     - power-activity (fails when the probe does not elaborate or a count is
       missing)
