Maduraite-FE specification
==========================

Maduraite-FE is the forwarding engine of a 4x10GbE carrier access switch with
ring protection. It is built in IHP SG13G2 for 156.25 MHz at the slow corner
(1.08 V, 125 C). Every port has a slice that hashes its header descriptors,
owns one bank of the forwarding database (FDB) and returns the results in
arrival order. The top connects the slices through a crossbar, holds the VLAN
table and the protection unit, and is controlled by software over APB3 on its
own clock.

The design has two levels. The partition ``fe_slice`` is placed four times as
``u_slice0`` to ``u_slice3``, and the top level is ``maduraite_fe``. The design
contains 21 single-port SRAMs, 16 in the slices and 5 at the top. The ports,
registers and formats are given in the interface description, which is the
reference for verification.

Data path
---------

A descriptor carries the DA, SA, VID, PCP, a buffer pointer and the length.
The slice accepts it into a free entry of its reorder window and computes the
CRC16_CCITT of both keys ({4'h0, VID, MAC}, eight bytes, most significant byte
first), using the algorithm of that name in "Predefined CRC Algorithms".
Bits 9:8 of the CRC select the bank and bits 7:0 the bucket. The slice sends a
DA lookup and an SA lookup through the crossbar to the owning banks, and the
VID to the VLAN stage at the top. A DA with the group bit set is not looked up
and is flooded.

The answers return in any order into the window. When the SA answer and the
VLAN record are both present, the window decides whether the SA is learned and
issues the learn write to the bank that owns the SA bucket. The result leaves
when the entry at the window head is complete and its learn write, if any, has
been issued. A window entry, and so its tag, is freed only when its result
leaves, which is after every answer for it has returned.

Uncontended latency is counted from the cycle in which the descriptor is
accepted. The table gives a DA lookup of a bank in the other half of the die
(slices and banks 0 and 1 form the south half, 2 and 3 the north half). The SA
lookup follows the DA lookup by one cycle, since the slice has one crossbar
request port. A lookup of a bank in the source's own half skips cycle 3 and
every later step comes one cycle earlier.

===== ============================ =============================================
Cycle Place                        Step
===== ============================ =============================================
0     slice, west end              ingress register
1     slice, west end              CRC of both keys, request registers
2     top, source's half           outbound crossbar queue and VLAN queues
                                   written
3     top, across the band         link arbitration, inbound queue of the far
                                   half written
4     top, bank's half             crossbar arbitration, request register
5     owning slice, east region    bank request queue
6     owning slice, SRAM cluster   SRAM read, address sampled
7     owning slice, SRAM cluster   read data captured beside the SRAM pins
8     owning slice, SRAM cluster   way compare, answer register
9     top, spine                   crossbar answer stage
10    source slice, east region    reorder window written
11    source slice, east region    result formed from the head entry
12    top, east edge               output register, ``resN_valid`` asserted
===== ============================ =============================================

The VLAN lookup runs beside the FDB lookup (queue written at 2, arbitration at
3, SRAM address sampled at 4, data captured at 5, answer registered at 6, window
written at 7), three cycles ahead of a far DA answer, so the SA answer sets the
latency, whatever the DA bank. With a unicast DA the result is valid at cycle 13
when the SA bank lies in the other half, within the bound of 13, and at cycle 12
when it lies in the source's half. A group DA is not looked up, and its result
is valid at cycle 12 or 11 by the SA bank.

The crossbar is built in two halves, one on each side of the band. Each half
switches the requests of its own two slices to its own two banks, and a
request for a bank of the other half waits in an outbound queue of its own
half. One link arbiter in each half moves one such request a cycle across the
band into an inbound queue at the far bank's arbiter, so a single request bus
crosses each edge of the band in each direction, instead of the request buses
of two slices and the requests of two banks. Every request from a slice pin is
written into a queue at the top in its arrival cycle and is arbitrated only
from the next cycle, and a link writes into an inbound queue, so the wire from
the farthest slice and the wire across the band both end in a flop and not in
an arbiter. The crossbar thus has two register stages on the request side
within a half and three between the halves, and one on the answer side, and no
ready signal crosses the die in one cycle. Every hop uses credits: the slice
holds one for each queue that it writes, the link arbiter one for each inbound
queue, and the bank's arbiter one for each per-source queue in the bank. A
credit is returned through a register and counted in the next cycle.

Units
-----

============== ======= =========================================================
Unit           Level   Function
============== ======= =========================================================
ingress        slice   valid/ready input with a two-entry skid buffer
hash           slice   two CRC-16 units, request formatting, credit counters
bank           slice   four per-source queues, arbiter, read-modify-write
                       pipeline, background engine, four way SRAMs
reorder window slice   ``REORDER_DEPTH`` entries in flip-flops (32)
result         slice   64-bit result, learn-write issue
slice MBIST    slice   March C- controller for the four way SRAMs
FDB link       slice   receiving end of the serial FDB management link
crossbar       top     two-entry queue per source and bank, a link arbiter
                       per half with a two-entry inbound queue per far
                       source and bank, round-robin arbiter and request
                       register per bank, answer stages
VLAN stage     top     arbiter per VLAN SRAM, lane select, blocking map, epoch
control        top     APB slave, clock crossing, registers with the
                       revision field, counters, interrupt, ring state,
                       protection, flush controller, aging timer, R-APS queue
output stage   top     two-entry skid buffer per port at the east edge
FDB link       top     sending end of the serial FDB management link, one
                       line each way per slice
top MBIST      top     March C- controller for the VLAN and MEP SRAMs
============== ======= =========================================================

Each slice learns its port number from ``slice_id``, which is tied at the top.
``REORDER_DEPTH`` is set in the package and never overridden at instantiation.
The specification allows a depth of 8 to 40. The depth and the queue sizes are
derived under Bank scheduling.

Memories
--------

================= ================================ ===== =======================
Memory            Macro                            Count Word
================= ================================ ===== =======================
FDB way k         RM_IHPSG13_1P_256x64_c2_bm_bist  16    way k of one bucket
VLAN table        RM_IHPSG13_1P_256x64_c2_bm_bist  4     four 16-bit records
MEP configuration RM_IHPSG13_1P_64x64_c2_bm_bist   1     one MEP
================= ================================ ===== =======================

An FDB entry fits in 64 bits because the MAC group bit is not stored. Only
unicast addresses are learned or installed, so that bit position holds the
valid flag. The age is a single activity bit, set by a learn or refresh and
cleared by the aging sweep. The sweep removes a non-static entry whose bit is
already clear. ``A_DLY`` of every macro is tied to 1.

A VLAN word holds four records, interleaved bit by bit, so bit i of record k is
word bit 4i+k. The macro's data pins follow the bit order along its pin edge,
about 11.2 um apart, so the four candidates of a record bit lie within 34 um of
each other and the lane select and the write data stay beside the capture flops.
With each record in a 16-bit lane, every record bit was gathered from four
points up to 590 um apart, and the lane select ran along the strip between the
SRAM rows.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the 256x64 macro delivers read data 5.15 to 5.45 ns after its
clock. The data is captured in scan flops placed along the pin edge and used in
the next cycle. The budget below assumes a clock insertion delay of about 1 ns
at the capture flops, with the 5% derate applied late to the launch path and
early to the capture path.

======================================================== ========== ===========
Item                                                     Same clock Macro early
======================================================== ========== ===========
period                                                   6.40       6.40
access time, derated (5.45 x 1.05)                       -5.72      -5.72
derate on the shared insertion delay (0.1 x 1 ns)        -0.10      -0.10
macro clock 0.25 ns ahead, derated (0.25 x 1.05)         0          +0.26
setup uncertainty                                        -0.19      -0.19
scan-flop setup                                          -0.30      -0.30
**left for read-data wire and skew**                     **0.09**   **0.35**
======================================================== ========== ===========

The specification's margin of 0.2 ns on every SRAM path cannot be met with the
macro on the same clock as its capture flops. Each macro is therefore clocked
from its own branch of the tree, about 0.25 ns ahead of its capture flops, with
a clock-pin slew under 0.2 ns. That leaves about 0.15 ns above the margin for
the read-data wire and the skew among the capture flops, so the capture flops
sit on clock leaves of at most eight sinks and each read-data net is loaded with
less than 15 fF. The early clock also helps hold at the macro inputs, which need
up to 1.05 ns (``A_DIN``) at the slow corner and 0.41 ns at the fast corner. The
remainder is repaired with delay cells.

Bank scheduling
---------------

A lookup is one SRAM read. A learn write, a flush step and an aging step are
read-modify-writes. The bucket is read at cycle R, the data is captured at R+1,
compared and decided at R+2 and, when something changes, written at R+3. A
read-modify-write therefore costs two port cycles when it writes and one when it
does not.

Requests from the queues are served first. The background engine (flush, aging
and management accesses) takes the idle port cycles, and it takes priority when
it falls behind a pace that ends 256 buckets by cycle 1,200 after the start or
the last join. Management accesses go before the sweeps, and a management access
that has waited 16 cycles also goes before the queues, behind only a step that
is behind its pace, so that APB commands end whatever the traffic. A flush step
carries the ports of its sweep to the compare, so a request that starts or joins
a sweep changes only the steps issued after it. The engine keeps two
buckets in flight, so a bucket costs two port cycles and a sweep needs at most
512 of them.

The bank keeps the last bucket read by a DA lookup, with its four ways, in a set
of flip-flops (the shared-read copy). A lookup of that bucket, DA or SA, is
answered from the copy without an SRAM read while no read-modify-write of the
bucket is in flight. A write to the bucket updates the copy. SA lookups do not
refill the copy, so the bucket of a hot destination stays in it. A copy hit
still passes through the compare and answer stages, but it needs no SRAM port.
When a flush or aging step goes first because it is behind its pace, a queue
head that hits the copy issues in the same cycle, unless the step is on the
copied bucket, because the step gives no answer and leaves the answer register
free.

A read of a bucket, from the SRAM or from the copy, waits while a
read-modify-write of the same bucket is between its read and its write. The
wait lasts at most three cycles and never blocks another source's queue.

Flush budget
~~~~~~~~~~~~

The flush must finish within 1,250 cycles while every slice accepts one
descriptor per 10 cycles. The pace gives the sweep 1,200 cycles, which leaves
688 port cycles for requests once the 512 of the sweep are taken, or 0.57 port
cycles a cycle. The worst learning load is assumed in both cases below: every SA
is new, so every descriptor issues a learn write of two port cycles at the bank
that owns its SA.

============================================ =============== ===================
Port cycles per 1,200 cycles, one bank       Random address  One hot destination
============================================ =============== ===================
DA lookups that read the SRAM                120             at most 120
SA lookups (0.1 a cycle)                     120             120
learn writes, two port cycles each           240             240
**requests**                                 **480**         **at most 480**
flush sweep                                  512             512
**total, against 1,200**                     **992**         **at most 992**
============================================ =============== ===================

With random addresses each bank sees a quarter of the DA and SA lookups. With
one hot destination, the usual upstream pattern on an access ring, all four
ports send to one gateway, so the gateway's bank sees every DA lookup, 0.4 a
cycle, all of one bucket. They are answered from the copy, which only DA lookups
refill, so none of them reads the SRAM once the copy holds the gateway bucket.
The table's 120 DA reads are therefore a bound that the hot case does not reach.
A copy hit still takes the bank's issue slot in its cycle, so with one hot
destination the sweep falls behind and then ends on its pace rather than ahead
of it. With the two-level crossbar and 32 entries the hot run ends in 1,180 to
1,183 cycles over five seeds (945 to 990 with random addresses), the same in both
simulators, which leaves about 70 cycles to the
bound of 1,250, not the 208 idle port cycles that the table alone would suggest.
Without the copy the hot bank would need 840 port cycles for requests and 1,352
in all, more than the 1,200 available, and every parser would be back-pressured
during a flush.

The descriptor rate is guaranteed while the traffic asks no bank for more than
0.57 port cycles a cycle on average over the sweep, counting lookups not
answered from the copy once and learn writes twice. Both patterns above ask 0.4.
Traffic beyond that (for example DAs of one bank spread over many buckets) still
sees every flush end within 1,250 cycles, because the engine takes priority when
it falls behind its pace, but the parsers may then be back-pressured below one
descriptor per 10 cycles. The testbench measures both patterns (workload and hot
runs).

Queue and window sizes
~~~~~~~~~~~~~~~~~~~~~~

Every queue between a slice and the top is written only against a credit, and a
credit loop of R cycles with D entries carries D/R requests a cycle. At the rated
load a slice asks one bank for at most 0.3 requests a cycle (a DA lookup, an SA
lookup and a learn write for each descriptor, all of one bank) and one VLAN SRAM
for at most 0.1. All three request loops take 4 cycles from the use of a credit
to its reuse, because each request is registered at the top before it is
arbitrated and each returned credit is registered before it is counted. The
queues are rings with power-of-two depths, so 2 is their smallest depth.

The link between the halves carries one request a cycle. The two slices of a
half ask the other half's banks for at most 0.6 requests a cycle together, so a
single link each way is enough. Each inbound queue is written against a credit
held by the link arbiter, and its loop takes 3 cycles (the link's grant writes
the queue, the far arbiter pops it in the next cycle, and the pop is registered
before it is counted), so two entries carry 0.67 requests a cycle against the
0.3 that one source may ask of one bank. The inbound queues add 1,232 flops to
the top, and the link takes one cycle on a request between the halves.

The reorder window holds an entry from acceptance until its result leaves. At one
descriptor per 10 cycles, a window of D entries back-pressures the parser only
when a descriptor stays longer than about 10 x D cycles. Without contention an
entry is freed within the 13 cycles of the latency. During a flush, lookups that
miss the shared-read copy wait in the bank queues while the sweep is behind its
pace, and their entries wait with them. The longest stay measured in the flush
runs at 32 entries is 24 cycles at the first seed (hot destination, 20 with
random addresses) and 34 cycles over five seeds, so 32 entries, which allow 320
cycles, leave a margin of about nine. At 20 entries the longest stay was 33
cycles, and 8 entries, which allow 80 cycles, leave about two. At 32 entries the
window holds at most 3 entries during a flush at the rated load.

A window fills at any depth when the queue manager holds ``resN_ready`` low or the
parser sends faster than the rated load, and the parser is then back-pressured as
intended. The window and the three registers behind it (the slice's result
register and the output stage's skid entry and output register) hold D + 3
results. A stall is counted from the clock edge at which ``resN_ready`` is first
sampled low, and its length is the number of edges at which it is sampled low.
At the rated load, a stall that begins at the fifth edge after an accepting
edge is absorbed up to 10 x (D + 3) - 8 cycles when the result of the arrival
before it has left before the stall begins, so that the result of the arrival at
that accepting edge is the only one in flight, as on one port alone. Each further
result still in flight when the stall begins takes 10 cycles from it, so at 32
entries 332 cycles are absorbed with two results in flight. A stall that begins
one edge later, with the same results in flight, is absorbed one cycle less,
since the next arrival then comes one edge sooner after it begins. The
testbench's stall run holds ``res0_ready`` low from the sixth edge after an
edge at which all four ports' arrivals are accepted, with one result in flight,
and absorbs 10 x (D + 3) - 9 cycles.

========= ================= ==============================================
Entries   One port alone    Stall run (four ports, stall from the sixth
                            edge)
========= ================= ==============================================
32        342 cycles        341 cycles absorbed, 342 back-pressure the
                            parser
20        222 cycles        221 cycles absorbed (``REORDER_DEPTH`` 20)
16        182 cycles        181 cycles absorbed (``REORDER_DEPTH`` 16)
========= ================= ==============================================

The peaks below are the largest occupancies over all testbench runs at the chosen
sizes, with the run that reached them, read by an occupancy probe in the
four-state runs of the testbench. The window went from 16 to 20 entries and then
to the planned 32, once the crossbar was split in two halves (see Floorplan), and
the bank queues were halved from their first depth of 4. The peak in a flush at
the rated load (workload and hot runs) is given where it differs.

================= ====== ====== =============================================== ========= ===================
Structure         Before Depth  Reason                                          Peak      Run
================= ====== ====== =============================================== ========= ===================
reorder window    20     32     320 cycles of stay at the rated load against    32, 3 in  stall, hot
                                the 34 measured in a flush                      a flush
ingress skid      2      2      ``descN_ready`` is registered, so a second      2, 1 in   workload
                                entry takes the descriptor of the cycle in      a flush
                                which it falls
crossbar queue,   2      2      0.5 requests a cycle against 0.3, and the DA    2         hot, workload
per source and                  and SA lookups of one descriptor can leave
bank (local and                 back to back for one bank
outbound)
inbound queue,    none   2      0.67 requests a cycle against 0.3 over the      2         hot, workload
per far source                  link's loop of 3 cycles
and bank
bank queue,       4      2      0.5 requests a cycle against 0.3; the bank      2         hot, workload
per source                      port serves one request a cycle for all four
                                sources
VLAN queue, per   2      2      0.5 requests a cycle against 0.1                2, 1 in   workload (pool load)
source and SRAM                                                                 a flush
output stage      2      2      ``resN_ready`` arrives late, so the stage's     2         flush_join, stall
                                input ready is registered and one skid entry
                                holds the result of the cycle in which it falls
================= ====== ====== =============================================== ========= ===================

With two bank-queue entries one source alone can use at most half of a bank's
port cycles, which is above the rated load. ``TAG_W`` follows from
``REORDER_DEPTH`` in the package, so every tag port is 5 bits wide. Tags are
given in arrival order and wrap after 32, so every value is issued, and the
stall run takes all 32 of one slice at once during a flush and then
reuses each of them before the sweep ends.

Protection
----------

Each of the 64 MEPs counts quarters of its own CCM period in a four-bit counter.
A CCM clears the tick and quarter counts at the MEP's next visit, so the MEP is
lost 14 quarters (3.5 periods) after that visit. The
protection unit then sets the blocked bit of the MEP's port in every ring
instance whose ring-port mask contains that port, sets the port's sticky loss
flag, requests a flush of the port in all four banks, raises the loss interrupt
and queues one R-APS(SF) request per affected instance. A CCM on a lost MEP
clears its lost bit and raises the restore interrupt. The G.8032 state machine
is in software, which unblocks a port after clearing its loss flag. A DA that
hits an entry whose port is blocked in the VLAN's instance is treated as a miss.

Flush and epoch
~~~~~~~~~~~~~~~

A flush request from a MEP loss, from the OAM neighbor or from software is
merged into a pending port mask at the top. The top keeps a two-bit epoch, and
every VLAN answer carries the epoch at the time of its read, which every learn
write then carries to the bank. Issuing the pending mask increments the epoch and
sends the mask and the new epoch to all four banks at once.

A bank that is idle starts a sweep from bucket 0 through bucket 255. A bank that
is already sweeping lets the request join: the ports are ORed into its mask, it
takes the new epoch, and the sweep runs on past bucket 255 and ends when it comes
back to the bucket it was about to read at the join. Every request therefore ends
within one sweep of its issue. A flush pre-empts an aging sweep. A bank drops
every learn write whose epoch differs from its own, so no entry for a flushed port
is learned again from a lookup made before the request.

Because the epoch has two bits, it returns to an old value after four issues. The
top therefore issues a new epoch only when no learn carrying that value is held
anywhere. Each slice reports the epochs of the learns in its window, its request
register and its bank, the crossbar reports its queues, and the VLAN stage reports
the answers it holds between the SRAM read and the window. The reports are
registered with equal latency, and after each issue the top waits until they
reflect it before it issues again.

Aging
~~~~~

The aging sweep starts every ``AGE_PERIOD`` x 256 cycles when aging is enabled
and the engine is idle. It clears the age bit of every valid non-static entry
whose bit is set and removes those whose bit is already clear.

Clocks, resets and modes
------------------------

======== =============================== ======================================
Clock    Period                          Source
======== =============================== ======================================
``clk``  6.4 ns (func, mbist), 40 ns     north edge, east part
         (shift)
``pclk`` 20 ns (func, mbist), 40 ns      north edge, east part, asynchronous to
         (shift)                         ``clk``
======== =============================== ======================================

Setup uncertainty is 0.19 ns and hold uncertainty 0.05 ns in every mode, with 5%
OCV. Hold is met at the slow and the fast corner.

======== ================================================
Mode     Held by case analysis
======== ================================================
func     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
shift    ``test_mode`` 1, ``scan_en`` 1
mbist    ``test_mode`` 0, ``scan_en`` 0
======== ================================================

In mbist mode the start level ``mbist_en`` is left free and timed into every
controller's synchronizer, since held at 1 it would hide those crossings. Layout
at both levels frees ``scan_en`` and ``mbist_en`` from the functional mode, so
that shift paths get hold repair and the start's wire from the spine's foot to
slices 2 and 3 is timed and buffered. The slices' timing views keep the arcs of
``mbist_en`` for the same reason (record r21).

Clock structure
~~~~~~~~~~~~~~~

Both clocks enter on the north edge above the spine. Each level's clock is built
from a trunk of its own, whose buffers the flow places by query on the
floorplan, on Metal4 and Metal5 at twice the width and spacing. The trunk ends in
taps, and below each tap the tree builder makes a local tree whose leaves drive
at most eight sinks, the library's fanout limit. Clock gates are
``sg13g2_slgcp_1`` cells behind the ``fe_clock_gate`` wrapper, with ``scan_en``
as the test enable. They gate register arrays with a common enable (window
entries, queue entries, counters, MEP state). A gate whose registers spread over
more than 400 um is copied once for each 400 um, and each gate or copy stands
beside the first buffer of its own tree, at the centre of its registers.

Inside a slice the ``clk`` pin is at the middle of the east edge. The trunk runs
west along the stripe's centre line to the middle of the stripe, and from there
a binary tree along the same line splits it into 2\ :sup:`n` taps, where n is
log2 of the stripe's width over its height, rounded. Every tap is the same
length of trunk from the pin and feeds a region about as wide as the stripe is
tall (eight regions of 384 x 454 um today, and also eight on a stripe of 110
rows). Trunk buffers stand at most 1,600 um apart. Each register, gate and SRAM
clock pin goes to the nearest tap. The gated trees are built first and the taps'
trees balance against them. The taps are then evened out at the slow corner by
delay buffers at their roots, to within 50 ps of the latest. Each SRAM's
read-data capture flops are clocked 0.25 ns after the SRAM
(``sram_clock_advance``), and the capture flops sit on leaves of at most eight
sinks. Requests from the spine cross the whole stripe to the bank, so a register
whose worst setup path starts at an input and misses after the tree is clocked
two ``sg13g2_buf_2`` cells later (about 0.25 ns at the slow corner), where its
own paths onward keep 0.6 ns of slack. About 230 registers take this offset.

At the top the ``clk`` trunk runs down the spine to the level of the band's
middle and splits there into two branches. The slices' branch is a binary tree
over the four slice ``clk`` pins, which lie in pairs about the band, so each pin
is the same length of trunk from the split, with one buffer beside each pin.
The registers' branch feeds two split trees, along the band's centre line and
along the spine, with eight taps each, and takes the delay that brings the top's
registers level with the slices' own. Its trunk buffers stand at most 500 um
apart, because the band's trunk runs through the crowded strip between the VLAN
rows, where longer runs detour and left up to 0.32 ns of slew at the slow corner
against the limit of 0.25 ns. A slice's own insertion delay is read
from its timing view at the pin's slew, a quarter of the way from the earliest to
the latest clock-tree path. The latest path holds the slice's deliberately late
registers and the late derate, and the other registers lie about there (1.75 ns
between 1.60 and 2.05 ns at the slow corner).
Inner buffers of the top's local trees whose loads see more than 0.2 ns of slew
are sized up, since routing adds up to 0.03 ns there. The VLAN and MEP SRAMs are
clocked like the slice's SRAMs. ``pclk`` reaches only
the APB slave and the pclk side of the crossing in the band's east part. Its
trunk runs from its pin to the centre of those registers, where one tap feeds
them.

The insertion delay is set by the trunk. The far taps of a slice lie about
2,900 um of trunk from the pin, in five buffer stages (entry, feed and three
split levels) of 0.12 to 0.28 ns each at the slow corner, about 0.9 ns in all.
A tap's tree of two levels, a clock gate and a gated tree of two to three levels
add about 0.8 ns. Evening out the taps adds up to 0.3 ns to the earliest
regions. The stock tree of the builder, with buffers every 160 um along the
stripe, reached 2.85 ns with 0.53 ns of skew. The derived tree is about 60% of
that, because the trunk alone takes 0.9 ns over the stripe's length. At the top
the slice pins are four stages from the clock pin, and the top's registers must
arrive at the pin's arrival plus the slice's own insertion.

====================================================== ========== ==========
Target                                                 Slow       Fast
====================================================== ========== ==========
slice: latest register clock arrival                   1.9 ns     0.85 ns
slice: spread of register clock arrivals               0.2 ns     0.1 ns
slice: SRAM clock ahead of its capture flops, at least 0.25 ns    0.1 ns
top: slice ``clk`` pins, spread                        0.02 ns    0.02 ns
top: register mean against a slice's, either way       0.1 ns     0.1 ns
top: spread of register clock arrivals                 0.25 ns    0.15 ns
slew at every clock-tree pin, both levels              0.25 ns    0.25 ns
====================================================== ========== ==========

Arrivals are the mean of the early and late arrival of the rising edge at a
register's clock pin, so the 5% derate is left out. A slice's own arrival is
its pin's arrival plus the insertion read from its view. The capture flops and
the registers behind late inputs are left out of the spreads, since their
offsets are deliberate. The clock-path slew limit is in each level's
constraints. The tree builder aims at 0.2 ns at register and macro clock pins,
and the limit leaves 0.05 ns for routing and the trunk's longer runs.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
asserted asynchronously and released through a two-flop synchronizer at the top.
The synchronized core reset reaches each slice through one retiming flop, and the
``test_mode`` bypass sits after that flop at the slice's ``rst_n``, so that no
scan flop drives a reset in test modes. The behavior of each reset alone and the
minimum lengths are given in the interface description.

After every core reset the core clears its tables through the functional ports,
all macros in parallel: every FDB bucket invalid, every VLAN record zero and
every MEP disabled. The clear takes 256 cycles. Forwarding then waits for the
enable bit that software sets after loading the tables and the ring state.

Memory test
~~~~~~~~~~~

Each slice and the top have a March C- controller that drives the macros'
BIST ports. All five start on the rising edge of ``mbist_en`` and run in parallel
at ``clk``, and the top's controller tests its five macros at once. The
controller reads through the functional read-data capture register, so no test
logic sits between a functional flop and a macro pin.

====================================================== ============
Item                                                   Cycles
====================================================== ============
March C-, 10 operations a word, 256 words              2,560
two data backgrounds (solid, checkerboard)             5,120
64-word MEP macro, in parallel with the VLAN macros    1,280
left for pipeline and element overhead                 880
specification's limit                                  6,000
====================================================== ============

``mbist_done`` is the AND of the five controllers, and ``mbist_fail`` has one
sticky bit each. The overhead of the controllers is measured by the mbist run of
the testbench on RTL and on the final netlist. MBIST leaves its last background in
every word, so it is left through a core reset, which clears the tables again.

Scan
~~~~

Flops are mapped to ``sg13g2_dfrbpq_1`` and swapped to ``sg13g2_sdfrbpq_1`` after
the floorplan, and the chains are stitched by placement. Chains hold at most
1,000 flops and never mix ``clk`` and ``pclk``. Each slice has eight chains that
end on its own ports and reach their own top-level pins. The top has eleven
``clk`` chains and one ``pclk`` chain. All scan and MBIST pins are on the south
edge. The spare flops are on no chain (see Spare cells and revision field).

Port budgets
------------

The top's ports keep the specification's budgets. Every port of the slice has a
budget of its own, which splits the cycle between the slice and the top by the
registers at the two ends of the port and the top's wire between them. Budgets
count from the mean clock arrival at each level's registers, as sign-off
measures them.

Every spine output of the slice leaves straight from a register, and the top
registers the crossbar requests before it arbitrates them. An output path then
needs 1.3 ns in the slice: clock-to-output of a scan flop (0.4 ns at slow,
derated), the pin buffer into 30 fF (0.25 ns), its wire (0.15 ns), the setup
uncertainty (0.19 ns) and 0.3 ns for a port register clocked after the slice's
mean. The minimum of -0.3 ns (see Hold below) asks the same path for at least
0.35 ns at the fast corner, where cells are about 2.3 times faster, so the hold
delay that it needs costs up to 0.7 ns at slow. The slice therefore keeps 2.0 ns
of an output, and the top takes the other 4.4 ns. For an input, the top takes the skew
between the levels (0.3 ns), its register's clock-to-output (0.4 ns) and its wire
to the far pin, rounded up to 0.1 ns, and the slice keeps the rest.

The wire lengths are those of a die of about 3,000 x 2,000 um, with four slice
stripes of about 2,740 x 425 um from the south, a band of about 300 um between
slices 1 and 2, and a spine of 250 to 300 um east of the slices. The far pin of
slice 0 or 3 lies about 1,000 um from the middle of the band and about 130 um from
the middle of the spine, taken as 1.25 mm with the router's detours. The top's
wire is taken at 0.81 ns a millimetre, the median of the long crossbar, VLAN and
control nets into the slices in the routed top of run r07 (slow corner, 5% OCV).
The fastest tenth of those nets reached 0.6 ns a millimetre.

=================== =========================== ============== ======== ===========
Slice ports         Register at the top          Top wire       Input    Output
                                                                delay    delay
=================== =========================== ============== ======== ===========
``desc_*``          parser, through the port     port buffer    3.1      3.1
                    buffer column                column
``res_*``           output stage beside the      0.5 mm         1.2      4.4
                    slice
``xreq_*``          crossbar source register     1.25 mm        1.8      4.4
``xrsp_*``          crossbar answer stage        1.25 mm        1.8
``breq_*``          crossbar bank register       1.25 mm        1.8      4.4
``brsp_*``          crossbar answer stage        1.25 mm                 4.4
``vreq_*``          VLAN request queue           1.25 mm        1.8      4.4
``vrsp_*``          VLAN answer register at the  2.2 mm         2.5
                    east end of the SRAM rows
``ctl_*``           control block at the band    1.25 mm        1.8      4.4
``rst_n``           retiming flop and test       up to 1 mm     1.8
                    bypass
``scan_*``,         tester at the foot of the    2.2 mm         T/4      T/4
``mbist_*``         spine                                       + 2.3    + 2.5
=================== =========================== ============== ======== ===========

Delays are in ns and T is the period of the mode. The descriptors take the
parsers' 2.6 ns, 0.2 ns for the port buffer and its column, and the skew between
the levels. ``res_ready`` comes from the output stage's skid register 0.5 mm away
(0.3 + 0.4 + 0.41 ns). The band's inputs take 0.3 + 0.4 + 1.01 ns, and the VLAN
answers 0.3 + 0.4 + 1.78 ns. ``rst_n`` adds the bypass multiplexer (0.25 ns) to a
retiming flop within 1 mm (0.81 ns). The test ports add the port buffer (0.2 ns),
2.2 mm of wire from slice 3 to the south edge (1.78 ns) and the skew to the
tester's quarter of the period, and the outputs add the AND of the memory test
results (0.2 ns). ``slice_id`` is tied at the top and is timed with the band's inputs.

The longest need of the top on a slice output is a crossbar request from slice 0
or 3 to a source register beside the far bank, about 2.1 mm: 0.3 ns of skew,
1.7 ns of wire, 0.37 ns of setup and 0.19 ns of uncertainty, 2.6 ns in all,
well within its 4.4 ns. The output stage needs 1.6 ns, including its
multiplexer.

Hold
~~~~

Every port of the slice has a minimum input and output delay of -0.3 ns, the
skew between the levels. The flat timing of run r09 found the top's tree at its
output stages 0.3 ns later than the slice's views assumed at slow, and 0.2 ns
later at fast. The skew grows with the clock latency that the levels do not
share, so it is allowed on either side of a port. Each slice input therefore
needs about 0.3 ns of delay behind its pin at the fast corner, which the
descriptor inputs must fit into their 3.3 ns at slow. The top's ports keep the
specification's minimum of 0 ns.

Loads and drivers
~~~~~~~~~~~~~~~~~

Each slice output is loaded with 30 fF, the first cell of the top within about
100 um of the pin (an input of 2 to 8 fF and about 0.2 fF a micron of wire). In
run r07 the slice outputs saw a median of 29 fF at the top, and the top buffers
the longer ones nearer the pin. ``desc_ready`` is loaded with 10 fF, its port
buffer in the column and the column's wire.

Each slice input is driven by ``sg13g2_buf_4``. For the descriptors this is the
top's port buffer. On the spine it stands for the top's last cell before the pin,
which in run r07 ranged from ``sg13g2_buf_1`` and a register's own output to
``sg13g2_inv_8``. The top times the real cells, so the weaker ones are covered
there. An input that several slices share (the VLAN and crossbar answers, the
shared control, the scan enable and the memory-test start) gets a
``sg13g2_buf_4`` of its own beside each slice's pin, because a wire that ran the
height of the die to the pin broke the antenna ratio there (426 against 200 in
run r18). The slice's ``clk`` is driven by ``sg13g2_buf_8``, the size of the last
stages of the top's tree.

The top's inputs are driven by ``sg13g2_buf_4`` and its clocks by
``sg13g2_buf_8``, standing for the output cells of the parsers, the queue
manager, the OAM neighbor, the APB master and the tester at the die's edge. Its
outputs are loaded with 10 fF, the input flop or buffer of the receiving block at
the edge.

Port buffers
~~~~~~~~~~~~

Every port of the top but the clocks has a buffer of its own, an
``sg13g2_buf_4``. The descriptor ports lie on the west edge level with their
slice pins, 130 to a slice within about 154 um of its edge and up to ten in one
row height. Their buffers stand in a column between the west edge and the
slices, five to a row. Ports and row places are matched in their order along the
edge with the least total distance, so a buffer stands at most about 14 um above
or below its port and each net otherwise runs straight across the column. At
most about 16 nets then turn past one row edge, against about 17 tracks that the
global router offers across a gcell edge there. The column is 26.4 um wide: the
slices' keep-out of 4 um, five buffers of 3.84 um and two antenna diodes of
1.44 um, which routing adds beside the slice pins. The buffers of the other ports
stand beside their pins. The column is blocked while global placement spreads the
cells, because it otherwise took about 10,000 um2 of the band's VLAN and
memory-test cells beside a narrow strip, whose wires then ran the height of the
column.

Each input of the slice has an ``sg13g2_buf_2`` of its own within about 25 um of
its pin, which placement fixes and repair leaves as it is, with the net from the
pin. The slice's timing model holds an input's net as one pin capacitance, so an
input that drove a long wire to its first buffer would read better hold slack in
the model than in the slice.

Every constant load at the top has a tie cell of its own beside it. Repair
otherwise merges the constant loads into one tie cell and repeats its net like a
signal, and one such net once reached both reset synchronizers from the strip
with 1.6 ns of slew (record r20). The spare groups and the revision field have
tie cells of their own, which this rule leaves alone.

Floorplan
---------

================ ============================ ===================================
Region           Size (um)                    Contents
================ ============================ ===================================
die              3,226.56 x 2,154.60          landscape 3:2
                 (6.95 mm2)
slices           four stripes of              west part of the die, slice 0 at
                 2,966.88 x 453.60 (118       the south, slices 0 and 1 below
                 rows), abutting in pairs     the band, 2 and 3 above it
port column      26.4 wide, west of the       descriptor port buffers
                 slices
band             332.6 tall, full width       two VLAN SRAM rows across an
                                              87 um strip, the MEP SRAM, VLAN
                                              stage, control, top MBIST
spine            about 227 wide               crossbar, each half beside its own
                                              slices, output stages beside their
                                              slices, scan and MBIST pins at its
                                              foot
================ ============================ ===================================

A slice stripe carries its data from west to east. Its four SRAMs form a 2x2
cluster at the west end. The north row is placed at R0 with pins facing south and
the south row at MX with pins facing north. Between the rows lies the bank band
(about 200 um) with the read-data capture flops, the way compare and the MBIST
controller along the pins. The descriptors enter the bank band at its west end
and run along it to the ingress and the hash, which placement puts just east of
the SRAM cluster. The east region holds the bank queues, the reorder window and
the result stage. Every other slice pin is on the east edge, facing the spine.
Wires cross the SRAM rows only from east to west on Metal5, which the macros
leave free.

The band lies between slices 1 and 2, so each slice's traffic to the VLAN stage
and the control block only travels from its own stripe to the middle of the
die, and its crossbar traffic stays in its own half unless it is bound for a
bank of the other half. The band's upper row (VLAN 0, VLAN 1 and MEP) faces
south and its lower row (VLAN 2 and VLAN 3) faces north across a strip that
holds the VLAN read-data capture and the lane select, and the rest of the top's
logic fills the band east of the rows. The APB, OAM and clock pins are on the
north edge above the spine, descriptors enter from the west edge through a
column of port buffers beside the slices, results leave from the east edge
beside their slice, and the test pins are at the spine's foot on the south
edge.

Every slice has about 400 nets on its east edge, 151 of them shared by all four
slices (VLAN answers 96, crossbar answers 44, control 9, the scan enable and the
memory-test start). The nets of the routed top that cross the spine at the edges
of the band, and the strip at the most crowded of three cuts along it, are
counted from the routed wires by ``scripts/cut_nets.py`` and given below against
the tracks across the same width.

============================= ======== ===== ======================= ========
Cut                           Width    Nets  Tracks (Metal2, Metal4, Headroom
                              (um)           TopMetal1)
============================= ======== ===== ======================= ========
spine, north edge of slice 1  232.3    634   905 (434, 434, 37)      271
spine, south edge of slice 2  232.3    689   905 (434, 434, 37)      216
strip, beside VLAN 1 and 3    87.1     314   414 (Metal3 and         100
                                             Metal5, 207 each)
============================= ======== ===== ======================= ========

Metal2 and Metal4 have a track every 0.48 um and TopMetal1 every 2.28 um, of
which a wire of its least width and spacing takes every second one. The top's
nine TopMetal1 straps across the spine, 2.2 um wide every 25.2 um, and their via
stacks down to the rails take about 5.5 tracks each of Metal2 and of Metal4 and
1.5 of the usable TopMetal1 tracks. The strip's horizontal tracks are those of
Metal3 and Metal5 at 0.42 um. The routed top uses 2.7 and 3.0 nets a micron of
spine. The counts come from the routed layout of record r29.

The ports alone need about 440 nets at each band edge: the two links with their
queue selects (81 each), the inbound queues' returned pops, the crossbar answers,
the VLAN requests, credits and shared answers, control, and the test chains of
the two far slices. The routed top has about 200 more, because each half's
queues fill the spine beside both of its slices and reach into the band, so some
of the south half's queues stand north of the band's south edge and some of the
north half's south of its north edge (271 and 288 of the nets belong to the
crossbar's requests). Before the crossbar was split, each band edge also carried
the request buses of two slices and the requests of two banks, and at 32 entries
the global route had about 800 nets at each edge of a 197.8 um spine, 4.1 a
micron, with 10,769 gcell edges over their capacity (record r22). The window then
had to stay at 20 entries. Split, the same depth routes clean in a spine of
232.3 um (record r29).

The outline follows from these widths. The slices' height (118 rows) follows
from the window of 32 entries at 63 %. Because the die is 3:2, its width follows
its height, and one micron off the strip takes 1.5 um off the spine. The die is
grown a site at a time until its free rows hold the top's cells at 62 %, and at
that size the strip (87.1 um) and the spine (227.4 um) are both wider than their
minimums of 56.5 and 150 um. With the records in 16-bit lanes, 80 um was the
narrowest strip that routed, with 255 nets across it, and the interleaved
records (see Memories) keep the lane select beside the pins, so in proportion
the strip needs 56.5 um. The spine's minimum follows from about 450 nets at the
3.1 nets a micron at which the top has routed clean.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the core area less the footprints of the
macros and partitions with their halos, measured after scan insertion at the
floorplan. From release 1.3 the spare groups are counted in it, although they are
inserted only at placement. The areas below are those of release 1.2, which has
no spares.

================ ======= ========== ========== ========================= ===========
Level            Cells   Cell area  Macro area Region                    Utilization
================ ======= ========== ========== ========================= ===========
``fe_slice``     22,817  0.49 mm2   0.37 mm2   1.35 mm2                  62.6 %
``maduraite_fe`` 21,711  0.53 mm2   0.43 mm2   column, band and spine,   61.2 %
                                               1.04 mm2 of free rows
die              112,979            1.91 mm2   6.95 mm2
================ ======= ========== ========== ========================= ===========

Cells are those of synthesis, before the scan swap, the clock trees and repair.
The die is 0.05 mm2 inside the specification's 7 mm2. The top starts at 61.2 %,
within the floorplan check's tolerance of one point round 62 %. The design has
112,979 cells against the requirements' estimate of about 126,000, which assumed
slices of about 24,000 cells and a top of about 30,000.

Spare cells and revision field
------------------------------

From release 1.3 the base layers of both levels carry spare cells, and the top
carries a revision field in the ID register, so that a later change of the
function or of the revision number needs new metal masks only. Function and
outline are those of release 1.2, apart from the ID register, and so are the
pins of both levels. The top's pin placer reads the netlist, which the revision
field changes, so the top's floorplan sets each pin that the placer would set
from a committed list of release 1.2's places (``flow/maduraite_fe_pins.txt``,
written by ``scripts/pin_list.py`` from that release's final layout), and the
floorplan check fails on a pin away from its listed place. A first build of
release 1.3 without the list moved 410 of the top's 987 pins (records r32 and
r34). The slice's pin placer reads its netlist too, and on the netlist of the
hairpin filter it moved every one of the slice's 596 signal pins, and with them
the top's descriptor pins (record r35), so the slice's floorplan also sets its
pins from a list of release 1.2's places (``flow/fe_slice_pins.txt``). Both
levels keep release 1.2's outline as a setting, whatever their cell area.

Spare groups
~~~~~~~~~~~~

Spare cells are placed in groups of 17 cells, with about 279 um2 of cell area a
group. The gates cover a small logic fix, the two buffers the repair of a weak or
long net, and the flops a new register bit with the reset and scan pins of the
design's own flops.

========= ===== ===============================================================
Kind      Cells Masters
========= ===== ===============================================================
gates     9     ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1`` (two),
                ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
                ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
buffers   2     ``sg13g2_buf_2``, ``sg13g2_buf_8``
flops     2     ``sg13g2_sdfrbpq_1`` (two)
tie cells 4     ``sg13g2_tielo`` (three), ``sg13g2_tiehi`` (one)
========= ===== ===============================================================

Every input of a spare cell is tied to one of its own group's tie cells, and
every output is left open. The flops' CLK, D, SCD and SCE are tied low and their
RESET_B high, so a spare flop sees neither a clock edge nor a reset. A tie cell
drives at most eight inputs, the library's fanout limit, so the group's 31
inputs take three tie-low cells and one tie-high cell, and the 21 inputs of the
gates fill the places left on them. Because each group has its own tie cells, a
change that takes a spare into use cuts only short straps inside its group, and
no tie net runs between groups.

The groups stand at the points of a rectangular lattice laid over each free
region of the core. The free regions are the core less the macros and their
halos, and at the top also less the slices. The pitch is chosen for each region
so that no point of the region is more than 145 um from a lattice point, and a
lattice point with no logic cell within 150 um gets no group. Of the two ways of
cutting the free area into rectangles, along x or along y, the one that needs
fewer groups is taken. Legalization moves a group's cells a few microns from its
point, so the spare report measures the distance from every logic cell to the
nearest group's centre on the final layout and fails past 150 um. The bound
limits the wire that a spare adds to the logic it joins.

Spares are inserted on the global placement, after the placement's repair and
after the scan chains are stitched, and before legalization. Inserted after the
chains, the spare flops are on no scan chain, and inserted after repair, no spare
is sized or buffered. The global placement has spread the logic by then, so the
lattice rule sees where the logic cells stand, and the legalizer puts each
group's cells into free sites beside its point. After legalization the spares are
fixed in place and set dont_touch with their tie nets, so the clock tree, the
later repair steps and the detailed placement leave them alone. The spare flops
are set dont_touch only once the clock tree is built, because the tree builder
stops on a dont_touch flop. Their clocks are tied low, so they are no sinks of
the tree. A spare flop that a metal change takes into use stays off the scan
chains and is not covered by scan test.

The plan is about 1 to 2 % of each level's cells in spares, no logic cell more
than about 150 um from a group, and utilization within one point of 63 % (slice)
and 62 % (top) with the spares counted. A slice of release 1.2 has about 22,800
cells and starts at 62.6 %, so 2 % of its cells is about 27 groups, 7,500 um2, or
0.6 points of its 1.35 mm2. The top has about 21,700 cells and starts at 61.2 %,
and 2 % is about 26 groups, 7,300 um2, or 0.7 points of its 1.04 mm2 of free
rows. The top's long, narrow regions (the port column, the strip and the spine)
need more groups than their cell count asks for, 38 in all, which is 2.9 % of its
synthesized cells and 1.8 % of its placed ones, and 1.0 point of its free rows.
Both levels stay within one point of their targets.

The groups of release 1.3 are counted on its final layouts in record r32. A group
counts in the floorplan region where it stands, and the farthest logic cell of a
region is measured from each of its logic cells to the centre of the nearest
group. At the top the band is counted without the strip between the VLAN rows.
Share is that of the level's placed cells, repair buffers included, and
utilization is the floorplan's, with the spares' area added.

================ ======================== ======= ======= ========= ========== ======= ===========
Level            Region                   Groups  Spare   Cell area Farthest   Share   Utilization
                                                  cells   (um2)     logic cell of the
                                                                    (um)       level's
                                                                               cells
================ ======================== ======= ======= ========= ========== ======= ===========
``fe_slice``     bank band                8       136     2,235     143.5
``fe_slice``     east region              16      272     4,471     144.2
``fe_slice``     whole level              24      408     6,706     144.2      1.19 %  63.29 %
``maduraite_fe`` port column              8       136     2,235     126.5
``maduraite_fe`` spine                    12      204     3,353     148.2
``maduraite_fe`` strip                    12      204     3,353     136.9
``maduraite_fe`` band                     6       102     1,677     142.0
``maduraite_fe`` whole level              38      646     10,618    148.2      1.82 %  62.36 %
================ ======================== ======= ======= ========= ========== ======= ===========

Revision field
~~~~~~~~~~~~~~

ID[7:0] of the ID register is set in metal. Each of its eight bits has a pair of
tie cells of its own, an ``sg13g2_tiehi`` and an ``sg13g2_tielo``
(``u_control.u_apb.u_revision.g_bit[i].u_high`` and ``u_low``, from
``fe_ctl_revision``), and the bit's net is strapped to one of the two. Both cells
of a pair are kept through synthesis and repair, with the bit's net. After the
placement is legal, the pair is fixed at the nearest place within three rows and
10 um of the gate of the APB read multiplexer that the bit drives, and the
legalizer moves the cells that it covers; the spare check fails on a tie more than
10 um from its gate. A new value is therefore a change of short straps on the
lower metals. A metal-only
release raises the metal revision, ID[3:0]. The interface description gives the
register's fields and the value of each release.

A later change is made in the routed databases of the release, using only the
spare cells and the revision ties. It changes wires and vias on Metal1 to Metal5
and keeps the base layers, the pins, the outline and every layer from TopVia1 up,
which sign-off's frozen check judges. The integration notes describe the
procedure.

Power
-----

Slices route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with Metal5 straps crossing each SRAM's Metal4 supply pins. Their
supply pins are on TopMetal1. The top routes signals up to TopMetal1 and uses
TopMetal2 only for power, as horizontal straps across the die that drop onto the
slices' TopMetal1 straps. The top is fed at the TopMetal2 strap ends on the west
and east edges. TopMetal2 lines keep 5 um apart wherever one is wider than 5 um
and they run side by side for more than 50 um.

The drops of the two levels add, so the specification's static IR-drop limit of
3% per rail is split as 1.5% inside a slice, measured from its TopMetal1 pins,
and 1.5% in the top, measured from the pads to the slice pins.

Protocol models
---------------

The messages between the slices, the crossbar, the banks and the top, and the
bank's read-modify-write pipeline, were model-checked before the bank and the
window were written. ``make model`` runs both models with the Murphi checker
rumur, and each model must finish within five minutes on four threads. Every
fix below has a switch in its model that undoes it, and the run then fails with
the counterexample.

================= ============================================ ==================
Model             Size                                         Result
================= ============================================ ==================
messages          2 slices (slice 1, the ring port, across     32,272,899 states
                  the link from the bank), 1 bank, 2 buckets,  in 192 s, no error
                  1 way, 3 keys (key 0 static), window of 1,
                  queues of 1, 2-bit epoch, 2 and 1
                  descriptors, 4 flush requests
bank pipeline     2 sources, 2 buckets, 2 ways, 3 keys (key 0  2,140,143 states
                  static), queues of 1, 3 requests, 2 flush    in 143 s, no error
                  requests, 1 aging sweep, cycle by cycle
================= ============================================ ==================

Both models check that every answer arrives at an entry waiting for it (an
unexpected message is an error), that each key has at most one entry, that the
static entry is never replaced, that no entry learned from a lookup made before a
flush request survives the end of its flush (including the epoch wrap after four
issues), that credits are conserved and never overflow, and that nothing
deadlocks. The pipeline model also checks every read against a reference copy of
the table with all decided writes applied, and the shared-read copy against the
same reference.

The message model follows the crossbar as it is built in two halves. Slice 0 is
in the bank's half, so its requests wait in the local queue at the bank's
arbiter. Slice 1 is in the other half. Its requests wait in the outbound queue,
whose pop returns the slice's credit, and the link moves each one against a
credit of the inbound queue at the bank's arbiter. The model checks that the link
credits are conserved and never overflow, and that the requests of one source
reach the bank in the order in which they were sent. Every state in which no
rule can fire and the design has not drained is a deadlock. The flush requests
of a run are bounded like the descriptors, because flushes that could be
requested again and again would keep such a state from ever being reached.

The pipeline model leaves the pace free, so a flush or aging step can issue in
any cycle the bank allows it, alone or with a copy hit beside it. Such a copy
hit is checked at its compare against the copy as it stands in that cycle, ahead
of the step's own write, as the bank compares it. Only a DA lookup read from the
SRAM refills the copy. The model chooses at issue whether a lookup read from the
SRAM is a DA or an SA lookup, because the kind matters to nothing else it checks.

The checks found the following. Every case but the last is a testbench case.

================================================ ==============================
Counterexample                                   Decision
================================================ ==============================
A learn of bucket A is read at cycle t and a     A read waits while a
lookup of A from another source at t+2. The      read-modify-write of its
lookup answers the contents before the learn.    bucket is in flight.
A lookup of A fills the copy, a learn of A is    A copy hit also waits while a
read one cycle later, and a second lookup of A   read-modify-write of the
is answered from the copy while the learn is at  bucket is in flight.
compare. The answer misses the learn.
A VLAN answer read with epoch e is still on its  The VLAN stage reports the
way to the window while four flush requests are  epochs of the answers it holds,
issued. The epoch is e again, the learn is       and the top waits for the
accepted after the sweep has ended, and the      reports to reflect each issue
flushed port is learned again.                   before the next.
A learn of slice 1 whose VLAN read gave epoch e  The crossbar reports the
waits in the inbound queue while four flush      epochs of the learns in its
requests are issued. The epoch is e again, and   inbound queues as well as in
the flushed port is learned again as above.      the queues that the slices
                                                 write.
================================================ ==============================

Setting ``REPORT_INBOUND_LEARNS`` false in the message model reproduces the
inbound case, and ``REPORT_VLAN_ANSWERS`` the VLAN answer case.

The message model reads the learn reports at the moment of an issue, so it
relies on the wait after each issue. Three more questions were settled without a
counterexample. A join may end at the bucket the sweep was about to read,
because the buckets in flight at the join are read again at the end of the wrap.
The copy is read as it stood at the start of the cycle, so a refill by a capture
in the same cycle does not reach a copy hit of that cycle. A copy hit that issues
alone reads the copy in the model when it issues, earlier than in the bank, where
every copy hit reads the copy at its compare. A copy hit beside a step on the
copied bucket gives no error when the model lets it issue, because the hit
compares before the step's write reaches the copy. The bank still holds such a
hit back. A copy hit beside a step also gives no error without the copy wait,
because it reads the copy only at its compare.

The models leave out the following. DA lookups take the same path as SA lookups
and are not sent in the message model. Management accesses, resets and MBIST are
not modelled. The message model treats each bank access as atomic and has no
aging sweep, and the pipeline model covers both. The queues hold one entry in
both models, against two in the crossbar and in the bank, and the message
model's window holds one entry, so tags are reused with every descriptor. The
message model flushes only the ring port, so the OR of two masks at a join is
covered by the pipeline model alone, which flushes either source. Because the
ring port is slice 1, learns of a flushed port pass only through the link, and
the local queue is checked for order, credits and deadlock but not for the epoch
wrap. The message model has one link source and one bank, so the link's round
robin over four outbound queues is not modelled, and the bank's arbiter chooses
freely between its two sources. The bank arbiter's request register and the
link's register of the returned credit are also left out. A request moves, and
a credit returns, in one step, which allows every order that the registers
allow and keeps the run within five minutes. In the pipeline model only the
second source reads the SRAM with SA lookups, to keep the run within five
minutes. Inputs are bounded in both models, so a run ends when every input has
been used and the design has drained.

Testbench
---------

The testbench ``fe_tb`` drives the descriptor ports, the OAM events and APB from
one random generator, seeded by ``+seed`` (1 when absent), and checks every
result and register read against the reference model. Its runs are named by
``+test``. The sign-off command runs them in the two-state simulator and
``make bench-four-state`` in the four-state simulator. A run must give the same
stimulus, the same results in the same cycles and the same figures in both.

This holds only while the random draws come in one order that the language
fixes. The bench keeps to these rules:

- Two draws never share one expression. The arguments of a call and the
  operands of a concatenation are evaluated in no set order, and the two
  simulators differ there.
- An if-else that chooses between draws offers the descriptor in each arm. The
  two-state simulator turned an if-else whose arms assigned one 128-bit variable
  into a select that made the draws of both arms.
- Draws of the core clock domain are made in the clock process (the drive of each
  cycle and the background traffic) or by the test after it resumes, never by a
  second process that waits on the same event as the test.

Every run ends with a line ``digests: stimulus S response R``. S folds every
accepted descriptor and flush request with its cycle and port, and R every result
taken. Equal digests in the two simulators show the same traffic at the ports.
``+trace_ports`` prints the same items and every APB access as lines that begin
with ``trace`` and the cycle, and the first line that differs between two runs
is where they part.

The flush figures count the cycles from the flush request to the end of the
first STATUS read that shows ``flush_busy`` low. STATUS is read every 19 to 22
cycles, so a figure can be up to 22 cycles above the end of the sweep.
