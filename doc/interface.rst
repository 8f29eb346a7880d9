Maduraite-FE interface
======================

This description covers what is seen at the ports of ``maduraite_fe`` and
``fe_slice`` and at the software registers. The testbench checks the design
against it. Sizes are those of the package (``TAG_W`` = 5 for a reorder window of
32 entries).

Normal operation
----------------

After reset and the table clear, software loads the VLAN table, the MEP table,
the ring-port masks and any static FDB entries, then sets ``CTRL.fwd_enable``.
From then on each port accepts descriptors on ``descN_*`` and returns one result
per accepted descriptor on ``resN_*``, in the order of acceptance. The slice
sends a descriptor's SA lookup in the cycle after its DA lookup, so without
contention the SA bank sets the latency, whatever the DA bank. Counted from the
edge that accepts the descriptor to the first edge that samples its
``resN_valid`` high, a result is valid at the east edge 12 cycles after
acceptance when the SA bank lies in the port's own half of the die (ports 0 and
1, or 2 and 3), and 13 cycles when it lies in the other half. A group DA is not
looked up, and its result is valid after 11 or 12 cycles by the SA bank.

Both links use valid/ready. A transfer takes place in a cycle in which valid and
ready are both high. ``descN_ready`` and ``resN_valid`` come from registers.
Valid, once raised, stays high with its data unchanged until the transfer.

Top-level ports
---------------

All ports of ``maduraite_fe`` are listed. N is 0 to 3.

======================= === ===== ======== ========= ==================================
Port                    Dir Width Clock    Edge      Meaning
======================= === ===== ======== ========= ==================================
``clk``                 in  1              north     core clock
``rst_n``               in  1     async    north     core reset, active low
``pclk``                in  1              north     APB clock, asynchronous to clk
``presetn``             in  1     async    north     APB reset, active low
``descN_valid``         in  1     clk      west      descriptor valid
``descN_data``          in  128   clk      west      descriptor, see below
``descN_ready``         out 1     clk      west      descriptor accepted when high
``resN_valid``          out 1     clk      east      result valid
``resN_data``           out 64    clk      east      result, see below
``resN_ready``          in  1     clk      east      queue manager ready
``oam_ccm_valid``       in  1     clk      north     one CCM arrival, always accepted
``oam_ccm_mep``         in  6     clk      north     MEP of the CCM
``oam_flush_valid``     in  1     clk      north     flush request, always accepted
``oam_flush_ports``     in  4     clk      north     ports to flush
``oam_raps_valid``      out 1     clk      north     R-APS(SF) request valid
``oam_raps_inst``       out 4     clk      north     ring instance of the request
``oam_raps_port``       out 2     clk      north     failed port
``oam_raps_ready``      in  1     clk      north     OAM neighbor ready
``apb_psel``            in  1     pclk     north     APB3
``apb_penable``         in  1     pclk     north     APB3
``apb_pwrite``          in  1     pclk     north     APB3
``apb_paddr``           in  12    pclk     north     byte address
``apb_pwdata``          in  32    pclk     north     APB3
``apb_prdata``          out 32    pclk     north     APB3
``apb_pready``          out 1     pclk     north     APB3
``apb_pslverr``         out 1     pclk     north     APB3
``apb_irq``             out 1     pclk     north     interrupt, active high
``test_mode``           in  1     static   south     test mode
``scan_en``             in  1     static   south     scan shift enable, clock-gate test
``scan_in``             in  44    clk/pclk south     scan chain inputs
``scan_out``            out 44    clk/pclk south     scan chain outputs
``mbist_en``            in  1     clk      south     starts the memory test on its rise
``mbist_done``          out 1     clk      south     AND of the five controllers,
                                                     registered
``mbist_fail``          out 5     clk      south     bit k slice k, bit 4 the top,
                                                     registered
======================= === ===== ======== ========= ==================================

Scan chains 8k to 8k+7 belong to slice k and run straight to its ports. Chains 32
to 42 are the top's ``clk`` chains and chain 43 its ``pclk`` chain. In the RTL the
top's scan outputs are tied to 0. The chain lengths are given in the integration
notes.

The OAM, result and descriptor ports are timed against ``clk`` with the budgets
of the specification (descriptors 2.6 ns, results and their ready 4.2 ns, OAM
events 3.2 ns, APB 8 ns).

Formats
-------

Descriptor
~~~~~~~~~~

======== ============================================
Bits     Field
======== ============================================
127:80   DA
79:32    SA
31:20    VID
19:17    PCP
16:5     buffer pointer
4:0      length in 64-byte cells
======== ============================================

The group bit of a MAC is bit 40 (the least significant bit of its first octet,
MAC[47:40]).

Result
~~~~~~

======== ============ =============================================================
Bits     Field        Value
======== ============ =============================================================
63:60    dest_map     egress ports, 0 when dropped
59:56    untag_map    untag map of the VLAN
55       flood        DA group address, DA miss, or DA hit on a blocked port
54       drop         dropped by rule 1 or filtered by rule 3 of the forwarding
                      decision
53       da_hit       DA found and its port not blocked
52       sa_hit       SA entry found, on any port
51:50    src_port     the slice's port number
49:46    instance     ring instance of the VLAN
45:34    VID          from the descriptor
33:31    PCP          from the descriptor
30:19    buffer       buffer pointer from the descriptor
18:14    length       length from the descriptor
13:6     sequence     accepted descriptors of this port modulo 256, the first is 0
5:4      da_port      port of the DA entry when da_hit, else 0
3        da_static    the DA entry is static (when da_hit)
2        sa_moved     the SA entry was found on another port and is not static
1        learn        a learn write was issued for this descriptor
0        sa_static    the SA entry is static
======== ============ =============================================================

Forwarding decision
~~~~~~~~~~~~~~~~~~~

The VLAN record r of the descriptor's VID gives the member map, the untag map,
the ring instance and the learn enable. The blocked map is that of the instance
when the VLAN record was read, and s is the source port.

1. The descriptor is dropped when ``r.member[s]`` is 0 or ``blocked[s]`` is 1. A
   result dropped by this rule has dest_map 0, flood 0 and learn 0.
2. Otherwise, when the DA group bit is set, the result floods with
   dest_map = member & ~blocked & ~(1 << s).
3. Otherwise, when the DA hits an entry whose port p is not blocked, da_hit is set
   and da_port is p. When p is s, the frame is filtered, and the result has drop
   1, dest_map 0 and flood 0, with da_hit 1 and da_port s. Otherwise
   dest_map = (1 << p) & member.
4. Otherwise the result floods with dest_map = member & ~blocked & ~(1 << s).

A learn write is issued when the descriptor is not dropped by rule 1,
``r.learn_en`` is 1, the SA is unicast, the SA entry is not static, and the SA
missed, was found on another port, or was found with age 0. The write records
port s with age 1 at the bank that owns the SA bucket. A frame filtered by rule 3
is learned like any other.

Up to release 1.3, a DA hit on the source port gave dest_map 0 without drop, and
release 1.3.1 added the filter of rule 3.

FDB entry
~~~~~~~~~

======== =====================================================
Bits     Field
======== =====================================================
63:16    MAC, with bit 56 (MAC bit 40) used as the valid flag
15:4     VID
3:2      port
1        static
0        age
======== =====================================================

An entry matches a key when it is valid and its MAC (group bit ignored) and VID
are equal. At most one way of a bucket matches.

The bank and bucket come from the CRC16_CCITT of "Predefined CRC Algorithms"
(polynomial 0x1021, initial value 0, reflected input and output, no final XOR)
over the eight bytes {4'h0, VID, MAC}, most significant byte first. Bits 7:0
give the bucket and bits 9:8 the bank. The check value of the ASCII string
"123456789" is 0x2189.

A learn write that finds a matching entry leaves a static entry unchanged and
otherwise writes the port and age 1. Without a match it takes the lowest invalid
way, else the lowest non-static way with age 0, else it is dropped (bucket full).
A learn write whose epoch differs from the bank's epoch is dropped.

VLAN record
~~~~~~~~~~~

========= =================================================
Bits      Field
========= =================================================
3:0       member map
7:4       untag map
11:8      ring instance
12        learn enable
15:13     spare, written and read back without effect
========= =================================================

VID[3:2] selects the VLAN SRAM, VID[11:4] the word and VID[1:0] the record k
in the word. The four records of a word are interleaved bit by bit, so bit i of
record k is word bit 4i+k.

MEP word
~~~~~~~~

======== ========================================================================
Bits     Field
======== ========================================================================
0        enable
2:1      port
18:3     quarter of the CCM period in ticks (0 acts as 1)
34:19    tick count (state)
38:35    quarter count (state)
39       lost (state)
63:40    spare, written and read back without effect
======== ========================================================================

Software writes bits 18:0. A software write of a MEP word clears its state
fields. A tick is ``TICK`` cycles of ``clk``. A CCM clears the tick and quarter
counts at the MEP's next visit, so the MEP is lost 14 quarters after that visit.

Registers
---------

Registers are 32 bits wide at byte addresses. An access to an unmapped address
ends with PSLVERR. All registers reset to 0 unless noted. A write to a read-only
register ends without PSLVERR and has no effect. A read of FLUSH, BLOCK_SET,
BLOCK_CLR or LOSS_CLR returns 0. Bits outside a register's fields read 0 and
ignore writes.

======== ============== ====== ====== ================================================
Address  Name           Access Domain Fields
======== ============== ====== ====== ================================================
0x000    ID             RO     pclk   0x4D46_0140, fields below
0x004    CTRL           RW     clk    [0] fwd_enable, [1] age_enable
0x008    STATUS         RO     both   [0] core_in_reset (pclk view), [1] clear_busy,
                                      [2] flush_busy (any bank or pending),
                                      [3] age_busy, [5:4] epoch, [6] mbist_done
0x00C    IRQ_STATUS     W1C    pclk   [0] core_reset, [1] loss, [2] restore
0x010    IRQ_ENABLE     RW     pclk   same bits as IRQ_STATUS
0x014    AGE_PERIOD     RW     clk    [23:0] cycles between aging sweeps in units of
                                      256 cycles, 0 for none
0x018    FLUSH          WO     clk    [3:0] ports to flush
0x01C    TICK           RW     clk    [15:0] MEP tick in clk cycles, reset value 1024,
                                      values below 256 act as 256
0x020    BLOCK_SET      WO     clk    [11:8] instance, [3:0] ports to block
0x024    BLOCK_CLR      WO     clk    [11:8] instance, [3:0] ports to unblock
0x028    BLOCKED_LO     RO     clk    blocked ports of instances 0 to 7, instance i at
                                      [4i+3:4i]
0x02C    BLOCKED_HI     RO     clk    instances 8 to 15
0x030    LOSS           RO     clk    [3:0] sticky loss flag per port
0x034    LOSS_CLR       WO     clk    [3:0] loss flags to clear
0x038    RINGMASK_LO    RW     clk    ring-port mask of instances 0 to 7
0x03C    RINGMASK_HI    RW     clk    instances 8 to 15
0x040    MEP_LOST_LO    RO     clk    lost bits of MEPs 0 to 31
0x044    MEP_LOST_HI    RO     clk    MEPs 32 to 63
0x050    FDB_ADDR       RW     clk    [11:10] bank, [9:2] bucket, [1:0] way
0x054    FDB_DATA_LO    RW     clk    way word [31:0]
0x058    FDB_DATA_HI    RW     clk    way word [63:32]
0x05C    FDB_CMD        WO     clk    1 reads the way word into FDB_DATA, 2 writes
                                      it, other values are ignored
0x060    VLAN_ADDR      RW     clk    [11:0] VID
0x064    VLAN_DATA      RW     clk    [15:0] record
0x068    VLAN_CMD       WO     clk    1 read, 2 write of the record's lane, other
                                      values are ignored
0x070    MEP_ADDR       RW     clk    [5:0] MEP
0x074    MEP_DATA_LO    RW     clk    word [31:0]
0x078    MEP_DATA_HI    RW     clk    word [63:32]
0x07C    MEP_CMD        WO     clk    1 read, 2 write, other values are ignored
0x100    CNT            RO     clk    counter k of port p at 0x100 + 0x20p + 4k
======== ============== ====== ====== ================================================

ID identifies the product and the release. It reads 0x4D46_0140 from minor
release 4 on, with metal revision 0, and 0x4D46_0131 in release 1.3.1, the first
metal revision of release 1.3.

====== ============== ============= ============= ===========
Bits   Field          Release 1.4   Release 1.3.1 Release 1.3
====== ============== ============= ============= ===========
31:16  product code   0x4D46        0x4D46        0x4D46
15:8   major release  0x01          0x01          0x01
7:4    minor release  4             3             3
3:0    metal revision 0             1             0
====== ============== ============= ============= ===========

ID[7:0] is set in metal, each bit by a strap to a tie-high or a tie-low cell of
its own, so a release that changes only metal masks raises ID[3:0] and keeps the
other fields. Release 1.3.1 moved the strap of ID[0] from its tie-low to its
tie-high cell. Releases 1.0 to 1.2 read 0x4D46_0001, before the fields were
defined.

``apb_irq`` is the OR of IRQ_STATUS and IRQ_ENABLE bitwise. The counters of a port
are: 0 descriptors accepted, 1 results sent, 2 floods, 3 drops, 4 learn writes
issued, 5 learn writes discarded at bank p (stale epoch, static entry or full
bucket). They count modulo 2^32. Counters 2 and 3 count the results sent with
flood or drop set, so a result filtered under rule 3 of the forwarding decision
counts as a drop and not as a flood, and its learn write, if any, counts as
issued.

An access to a ``clk`` register crosses by a four-phase request and acknowledge
handshake, so it takes several ``pclk`` cycles with PREADY low. A command (FDB,
VLAN or MEP) keeps PREADY low until the table access has completed. Once the
clear has ended, whatever the traffic, an FDB_CMD access ends within 68 ``pclk``
cycles of its first access cycle, most of them on the management link, and a
VLAN_CMD access within 16, with ``pclk`` at 50 MHz and ``clk`` at 156.25 MHz. A
read of a command register returns 0.

Protection and blocking
~~~~~~~~~~~~~~~~~~~~~~~

On the loss of a MEP the top sets the blocked bit of the MEP's port in every
instance whose ring-port mask contains it, sets LOSS for that port, raises the
loss interrupt, requests a flush of the port and sets a pending R-APS bit for
every affected instance. One request is pending per instance and failed port.
The pending requests are sent over ``oam_raps_*`` one per transfer, lowest
instance first and, within an instance, lowest port first. A CCM for a lost MEP clears its lost bit and
raises the restore interrupt.

BLOCK_SET and BLOCK_CLR act only on the named bits, so software never writes the
blocked map back. BLOCK_CLR leaves a port whose LOSS bit is set blocked and ends
with PSLVERR. The other named ports are unblocked. Software clears LOSS through
LOSS_CLR before it unblocks the port.

Where requests meet
-------------------

================================== =============================================
Meeting                            Outcome
================================== =============================================
lookups of one bucket from several Served one at a time in the bank. The order
sources                            between sources is free, and requests from one
                                   source are served in order. Each lookup sees
                                   every write decided before its read.
lookup and learn write of one      A read waits while a read-modify-write of its
bucket                             bucket is between read and write, so the
                                   lookup sees the write if the write was read
                                   first, and the old contents otherwise.
two learns of one key              One entry remains, with the port of the learn
                                   served last. The order between sources is free.
learn of a static key              The entry is unchanged and the learn counts as
                                   discarded.
learn and flush                    A learn whose epoch differs from the bank's is
                                   dropped and counts as discarded. After a flush
                                   of port P ends, no entry for P remains that was
                                   learned from a lookup made before the request.
                                   A flush removes its ports' learned entries and
                                   keeps static ones.
flush and flush                    A pending port mask is issued in the cycle
                                   after its request when no learn carries the
                                   next epoch and the last issue was at least 8
                                   cycles before. Requests that arrive while
                                   it waits are merged into it. A request during
                                   a sweep joins it. Each request ends within one
                                   sweep (at most 1,250 cycles) of its issue. A
                                   request that names no port is ignored.
flush and aging                    The flush pre-empts the aging sweep. The next
                                   period's sweep starts again from bucket 0.
management and lookups (FDB)       The management access is served in an idle
                                   port cycle, before the background engine.
                                   Once it has waited 16 cycles it goes ahead
                                   of the lookups, and only a sweep step behind
                                   its pace still goes first, so it issues
                                   within 31 cycles of reaching the bank. A
                                   lookup sees the word before or after the
                                   access, and the order is free.
VLAN lookups of one record         Served one at a time per VLAN SRAM, in
                                   round-robin order over the four slices.
VLAN write and VLAN lookups        The access is served in a cycle with no
                                   lookup of its SRAM, or ahead of the lookups
                                   once it has waited 16 cycles. A lookup sees
                                   the old or the new record, order free.
                                   Lookups read after the write completes see
                                   the new record.
register write and traffic         A register write takes effect in the ``clk``
                                   cycle in which the crossing delivers it, before
                                   PREADY rises. Descriptors whose VLAN record was
                                   read before that cycle use the old value.
BLOCK_SET or BLOCK_CLR and a MEP   A block set by hardware in the same cycle wins
loss                               over a software clear of the same bit.
CCM and the timer sweep            A CCM sets a seen flag that the sweep applies
                                   at its next visit of the MEP. A CCM that
                                   arrives in the cycle of the visit that declares
                                   the loss is applied at the following visit,
                                   which raises the restore interrupt.
two CCMs for one MEP before its    Counted as one.
next visit
APB table access and the clear     The access waits with PREADY low until the
after reset                        clear has ended, then completes.
counter read and increment         The read returns the value before or after the
                                   increment of that cycle.
loss and LOSS_CLR of its port in   LOSS stays set.
one cycle
interrupt event and the W1C of its The bit stays set.
bit in one cycle
================================== =============================================

Resets
------

====================== ==========================================================
Reset                  Effect
====================== ==========================================================
``rst_n`` alone        Every ``clk`` register, pipeline and queue is reset, which
                       includes CTRL, the ring state, the loss flags, the counters
                       and the epoch. ``descN_ready`` and ``resN_valid`` are low
                       and OAM events are ignored. In the ``pclk`` domain
                       STATUS.core_in_reset is set and IRQ_STATUS.core_reset is
                       set. An APB access to a ``clk`` register ends at once with
                       PSLVERR while the core is in reset, except a read of
                       STATUS, which the ``pclk`` side answers with
                       core_in_reset 1. Accesses to ``pclk`` registers continue
                       normally. An access in flight that the core reset cuts
                       ends with PSLVERR, or with the answer that the ``clk``
                       side gave before the reset (for a read, OKAY and the
                       register's value before the reset). The answer register
                       of the crossing is the only ``clk`` register that
                       ``rst_n`` does not clear, and it is kept for this.
``presetn`` alone      The ``pclk`` registers are reset and the access in progress
                       is aborted. Its effect on the core happens at most once.
                       The ``clk`` side completes any request it has seen, a
                       request that ``presetn`` clears before the ``clk`` side has
                       seen it has no effect, and the ``pclk`` side starts no new
                       request until it has seen the acknowledge fall. Software
                       repeats such an access where its effect is needed. The
                       core keeps forwarding.
                       ``apb_irq`` is low until an interrupt is enabled again.
both                   Both of the above. IRQ_STATUS.core_reset is set in either
                       order of release, because every core reset leaves one
                       event pending in the ``clk`` domain, and it is delivered
                       to the ``pclk`` domain once ``presetn`` has ended.
====================== ==========================================================

After the core reset ends, the core clears its tables through the functional
ports in 256 cycles: every FDB way invalid, every VLAN record 0 and every MEP
disabled. STATUS.clear_busy is high meanwhile. A table command waits with PREADY
low until the clear ends. Forwarding starts when software sets CTRL.fwd_enable.
Until the clear has ended and fwd_enable is 1, ``descN_ready`` is low, OAM events
are ignored and the protection unit is idle. A FLUSH write is served whether or
not forwarding is enabled.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset is asserted asynchronously, so every register of its domain is cleared
at once. The length is set by what must be seen on clock edges while the reset is
low, with both clocks running.

For ``rst_n``, the core reset synchronizer and the retiming flops of the slice
resets are cleared by ``rst_n`` itself, so the whole ``clk`` domain is reset
without a clock edge. The length rests on the ``pclk`` view of the core reset,
which passes a two-flop synchronizer and one more register for the sticky bit,
and an access in flight sees it one cycle later, so four ``pclk`` edges are
needed. ``rst_n`` must therefore be low for at least 8 ``pclk`` cycles, twice
that need, and for at least 32 ``clk`` cycles. At the functional clocks the
``clk`` count is the longer one (205 ns against 160 ns).

For ``presetn``, the APB reset synchronizer and the handshake flops are cleared
by ``presetn`` itself, so the ``pclk`` domain is reset without a clock edge, and
the length rests only on the minimum pulse width of the flops' asynchronous
clear. ``presetn`` must be low for at least four ``pclk`` cycles (80 ns), far
above that width.

No port accepts a transfer while the logic behind it is in reset.
``descN_ready`` is low until the clear has ended and forwarding is enabled, and
the first APB access after ``presetn`` completes with its normal response. An
access to a ``clk`` register ends with PSLVERR and has no effect until the
``pclk`` view of the core reset has cleared, about two ``clk`` and two to three
``pclk`` cycles after ``rst_n`` rises, and is served normally afterwards.

Slice ports
-----------

``fe_slice`` has the ports below. Lanes of the answer ports are indexed by the
bank b or the VLAN SRAM k.

==================== === ============ ===========================================
Port                 Dir Width        Meaning
==================== === ============ ===========================================
``clk``              in  1            core clock
``rst_n``            in  1            core reset, synchronized and bypassed
                                      at the top
``slice_id``         in  2            port number, tied at the top
``desc_valid``       in  1            descriptor link
``desc_data``        in  128          descriptor
``desc_ready``       out 1            from a register, low until ctl_clear_done
                                      and ctl_fwd_enable
``res_valid``        out 1            result link to the output stage
``res_data``         out 64           result
``res_ready``        in  1            from the output stage's register
``xreq_valid``       out 1            request to the crossbar
``xreq_bank``        out 2            destination bank
``xreq_kind``        out 2            0 DA lookup, 1 SA lookup, 2 learn write
``xreq_bucket``      out 8            bucket
``xreq_mac``         out 48           MAC
``xreq_vid``         out 12           VID
``xreq_tag``         out TAG_W        window entry
``xreq_epoch``       out 2            epoch of a learn write
``xreq_credit``      in  4            pulse per bank: one crossbar queue entry
                                      freed, 2 credits each after reset
``xrsp_valid``       in  4            answer lane per bank
``xrsp_kind``        in  4            0 DA, 1 SA
``xrsp_tag``         in  4 x TAG_W    lane b at [b*TAG_W +: TAG_W]
``xrsp_hit``         in  4            hit
``xrsp_port``        in  8            lane b at [2b +: 2]
``xrsp_static``      in  4            entry is static
``xrsp_age``         in  4            entry age
``breq_valid``       in  1            request into this slice's bank
``breq_src``         in  2            source slice
``breq_kind``        in  2            as xreq_kind
``breq_bucket``      in  8            bucket
``breq_mac``         in  48           MAC
``breq_vid``         in  12           VID
``breq_tag``         in  TAG_W        window entry at the source
``breq_epoch``       in  2            epoch of a learn write
``breq_credit``      out 4            pulse per source: one bank queue entry
                                      freed, 2 credits each after reset
``brsp_valid``       out 1            answer to a lookup, never to a learn
``brsp_dst``         out 2            source slice
``brsp_kind``        out 1            0 DA, 1 SA
``brsp_tag``         out TAG_W        window entry at the source
``brsp_hit``         out 1            hit
``brsp_port``        out 2            port of the entry
``brsp_static``      out 1            entry is static
``brsp_age``         out 1            entry age
``vreq_valid``       out 1            VLAN request
``vreq_vid``         out 12           VID
``vreq_tag``         out TAG_W        window entry
``vreq_credit``      in  4            pulse per VLAN SRAM: queue entry freed,
                                      2 credits each after reset
``vrsp_valid``       in  4            answer lane per VLAN SRAM
``vrsp_tag``         in  4 x TAG_W    window entry
``vrsp_record``      in  4 x 13       {learn_en, instance, untag, member}
``vrsp_blocked``     in  4 x 4        blocked map of the instance at read time
``vrsp_epoch``       in  4 x 2        epoch at read time
``ctl_fwd_enable``   in  1            forwarding enabled
``ctl_clear_done``   out 1            bank clear finished, held until reset
``ctl_flush_valid``  in  1            start or join a flush sweep
``ctl_flush_ports``  in  4            ports to flush
``ctl_flush_epoch``  in  2            new epoch
``ctl_flush_busy``   out 1            a flush sweep runs in this bank
``ctl_age_start``    in  1            pulse, starts an aging sweep when idle
``ctl_age_busy``     out 1            an aging sweep runs
``ctl_mgmt_in``      in  1            management command frames from the top
``ctl_mgmt_out``     out 1            management answer frames to the top
``ctl_event``        out 6            pulses: descriptor accepted, result sent,
                                      flood, drop, learn issued, learn discarded
                                      at the bank
``ctl_learn_epochs`` out 4            registered, bit e set while a learn with
                                      epoch e is in the window, the request
                                      register or the bank
``scan_en``          in  1            clock-gate test enable, scan select
``scan_in``          in  8            chain inputs
``scan_out``         out 8            chain outputs, tied to 0 in the RTL
``mbist_en``         in  1            starts March C- on its rise
``mbist_done``       out 1            memory test finished, held
``mbist_fail``       out 1            sticky until reset
==================== === ============ ===========================================

Every slice output is driven by a flip-flop with no logic between it and the
port, except ``scan_out``, which is tied in the RTL.

A slice sends a request to the crossbar only while it holds a credit for the
destination bank, and the bank queue is written only while the crossbar holds a
credit for it, so no queue can overflow. A slice's credit for a bank of the other
half counts the crossbar's outbound queue, which the link drains, and is
returned when the link takes the request. Answers and VLAN answers are never
back-pressured, because their window entries are allocated when the descriptor is
accepted.

Management link
~~~~~~~~~~~~~~~

FDB management accesses reach a slice's bank over two serial lines, ``ctl_mgmt_in``
from the top and ``ctl_mgmt_out`` back to it. A line carries one bit per ``clk``
cycle, most significant bit first, and idles low. Each end drives and samples the
lines directly from flip-flops, so the link is timed like any other path between the
partitions. A core reset returns both lines and both ends to idle.

======== ==== ============================================================
Frame    Bits Fields in the order sent
======== ==== ============================================================
command  76   start bit (1), write, bucket[7:0], way[1:0], wdata[63:0]
answer   65   start bit (1), rdata[63:0]
======== ==== ============================================================

The top sends a command on the addressed slice's line only, and it starts no other
access until the answer has arrived. The slice answers every command, writes
included, once its bank has completed the access. The answer to a write carries
the bank's last read data, which the top discards. The link adds 147 cycles to an
FDB access: the bank starts it 79 cycles after the command is issued at the top,
and the top sees it complete 68 cycles after the bank has finished.
