.. ============================================================================
.. spec.rst
.. Congestion-control subsystem specification
.. ============================================================================

=====================================================
Zippeite-TOE congestion-control subsystem
=====================================================

1 Design
========

The congestion-control subsystem turns parsed TCP acknowledgements into send
allowances for 4,096 emulated client connections. It contains one top level,
``cc_top``, with a spine and eight instances of one hardened partition,
``cc_slice``. Each slice owns 512 connections and keeps their state in six
single-port SRAMs. The core clock ``core_clk`` runs at 937.5 MHz (period
1066.67 ps). The AHB-Lite register slave runs on ``fabric_clk`` at 250 MHz,
asynchronous to ``core_clk``.

A descriptor for connection ``conn_id`` is processed by slice
``conn_id[2:0]``. Inside the slice the connection index is
``idx = conn_id[11:3]``. Index bit 0 selects the SRAM bank and
``idx[8:1]`` is the SRAM address.

Every descriptor accepted at an ingress port produces exactly one update at
an egress port. Updates of one connection leave in the order in which its
descriptors were accepted. Updates of different connections may leave in any
order.

The following table lists the fixed sizes. The outlines and cell counts are
those of the built levels, read with ``make unit-cells`` from the runs named.

============================== ==================== =======================================
Item                           Value                Note
============================== ==================== =======================================
Connections                    4,096                512 a slice
``SCOREBOARD_SEGMENTS`` (S)    64                   accepted range 64 to 128
Slice rate                     468.75 M/s           one descriptor every two cycles
Slice port to port             16 cycles            without contention, see section 4.6
Same-connection re-read        12 cycles            limit 16
Ingress pin to egress pin      22 cycles            worst row, limit 27
Slice die                      144.94 x 177.39 um   run top_route_19, section 9.1
Slice standard cells           48,311               routed, run top_route_19, section 9.1
Top die                        358.56 x 767.61 um   run top_route_19, section 9.4
Top standard cells             53,601               routed, run top_route_19, section 9.4
============================== ==================== =======================================

2 Formats
=========

2.1 Ingress descriptor
----------------------

The ingress descriptor (``ack0_desc``, ``ack1_desc``) is 160 bits wide. Its
fields are given in the following table. Bits marked reserved must be zero and
are ignored.

=========== ============= ==========================================================
Bits        Field         Meaning
=========== ============= ==========================================================
[11:0]      conn_id       connection
[13:12]     type          0 ACK, 1 OPEN, 2 TIMEOUT, 3 SENT
[15:14]     reserved
[47:16]     ack_num       ACK: cumulative ACK number. OPEN: initial snd_una.
                          SENT: HighData. TIMEOUT: ignored.
[79:48]     rwnd          receive window in bytes, already scaled
[111:80]    tsecr         timestamp echo; 0 means no echo
[119:112]   sack0_start   SACK range 0, first segment offset
[127:120]   sack0_end     SACK range 0, offset one past the last segment
[135:128]   sack1_start
[143:136]   sack1_end
[151:144]   sack2_start
[159:152]   sack2_end
=========== ============= ==========================================================

SACK offsets count whole segments above ``ack_num``. A range covers offsets
``start <= k < end`` and is empty when ``end <= start``. Offsets at or above S
are ignored. SACK ranges are read only in ACK descriptors.

SENT descriptors come from the transmit scheduler through the same ingress
streams (they are merged upstream of ``cc_top``). They report HighData, the
sequence number one past the highest byte sent. TIMEOUT descriptors report an
expired retransmission timer, which the transmit scheduler keeps. For SENT and
TIMEOUT descriptors the scheduler fills ``rwnd`` with the last receive window
that it knows.

2.2 Slice descriptor
--------------------

The slice port ``ack_desc`` carries the same format with two changes made by
``cc_ingress``: bit 14 is ``sample_valid`` (set when ``tsecr`` is not zero) and
bits [111:80] hold the RTT sample ``ts_now - tsecr`` (modulo 2^32), with
``ts_now`` as sampled at the edge that loads the descriptor's pin register.
The slice has no timestamp counter of its own.

2.3 Update
----------

The update (``upd0_data``, ``upd1_data`` and the slice port ``upd_data``) is 96
bits wide.

=========== ============= ==========================================================
Bits        Field         Meaning
=========== ============= ==========================================================
[11:0]      conn_id       connection
[43:12]     send_limit    sequence number up to which data may be sent
[67:44]     cwnd          congestion window in bytes
[75:68]     rxt_offset    segment offset above snd_una to retransmit
[76]        rxt_valid     rxt_offset is valid
[92:77]     rto           retransmission timeout in timestamp ticks
[93]        recovery      connection is in loss recovery after this descriptor
[94]        closed        connection is not open; the descriptor changed nothing
[95]        stale         ACK below snd_una; the descriptor changed nothing
=========== ============= ==========================================================

When ``rxt_valid`` is 0, ``rxt_offset`` is 0.

2.4 Connection state
--------------------

Each connection has three SRAM words. All words are zero after the context
clear that follows a core reset. A connection is open when its cwnd is not
zero.

The context word (``fakeram_256x128``) is laid out as follows.

=========== ============= ==========================================================
Bits        Field         Meaning
=========== ============= ==========================================================
[31:0]      snd_una       oldest unacknowledged sequence number
[55:32]     cwnd          congestion window, bytes, 0 when closed
[79:56]     ssthresh      slow-start threshold, bytes
[103:80]    high_off      HighData - snd_una, bytes
[127:104]   recover_off   recovery point - snd_una, bytes, in recovery and in the
                          hold after an RTO; otherwise bits [23:0] of the last window
=========== ============= ==========================================================

The RTT word (``fakeram_256x64``) is laid out as follows.

=========== ============= ==========================================================
Bits        Field         Meaning
=========== ============= ==========================================================
[17:0]      srtt_x8       SRTT times 8, ticks
[34:18]     rttvar_x4     RTTVAR times 4, ticks
[37:35]     backoff       RTO back-off exponent, 0 to 7
[38]        rtt_valid     a sample has been taken
[46:39]     rxt_next      HighRxt + 1 as a segment offset; 0 when nothing resent
[48:47]     dup_count     duplicate ACK count, saturating at 3
[49]        in_recovery   loss recovery in progress
[50]        rto_hold      an RTO ended recovery, and no new recovery may start yet
[58:51]     rwnd_high     bits [31:24] of the last window
[63:59]     reserved      written as 0
=========== ============= ==========================================================

The last window is the ``rwnd`` of the last OPEN or ACK that changed the
state. It is held in ``rwnd_high`` and, outside recovery and the hold, in
``recover_off``, because no SRAM word has 32 spare bits. It is needed only
outside recovery and the hold, and the ACK that leaves either writes it.

The scoreboard word (``fakeram_256x128``) holds the SACK bitmap in bits
[S-1:0]. Bit k is set when segment k above snd_una (bytes
``snd_una + k*MSS`` to ``snd_una + (k+1)*MSS - 1``) has been SACKed. Bits at
and above S are written as 0.

2.5 Configuration
-----------------

Configuration is written over AHB (section 7) and copied to the core domain as
one transfer. The slices receive the values in the following table on their
``cfg_*`` ports. Derived values are computed by ``cc_ahb_regs`` in the fabric
domain when MSS is written.

=================== ====== ================ =========================================
Port                Bits   Reset value      Definition
=================== ====== ================ =========================================
cfg_mss             14     1460             MSS, bytes, 536 to 9216
cfg_mss_recip       23     2941759          ceil(2^32 / MSS)
cfg_mss_sq          27     2131600          MSS * MSS
cfg_init_cwnd       16     4380             4*MSS, 3*MSS or 2*MSS, see below
cfg_init_ssthresh   24     16777215         initial ssthresh, bytes
cfg_rto_init        16     1000             RTO before the first sample, ticks
cfg_rto_min         16     1000             lower RTO bound, ticks
cfg_rto_max         16     60000            upper RTO bound, ticks
=================== ====== ================ =========================================

The whole 32-bit value written to MSS is clamped to 536 to 9216, so a value
with any bit above bit 13 set gives 9216.

``cfg_init_cwnd`` is the initial window of RFC 5681 section 3.1: 4*MSS for an
MSS up to 1095 bytes, 3*MSS up to 2190 bytes and 2*MSS above.

The configuration is quasi-static. Software changes it only while no
descriptor is in flight; a descriptor in flight during a change may see old
and new values in different stages.

3 Function
==========

Each descriptor is processed against its connection's state in the order of
arrival. The rules below are exact. All arithmetic is on unsigned integers, and
"sat" means saturation at the field's largest value. ``d`` is the descriptor
and ``c``, ``r`` and ``b`` are the context, RTT and scoreboard words read for
it. Primed names are the values written back.

3.1 Common terms
----------------

The following terms are used by every rule.

* ``delta = (d.ack_num - c.snd_una) mod 2^32``. The ACK is old when
  ``delta >= 2^31``.
* ``dbytes = min(delta, 2^24 - 1)``.
* ``seg_adv = min((dbytes * cfg_mss_recip) >> 32, 255)``. The segment advance is
  exact for every ``dbytes`` that is a multiple of MSS, and otherwise may be one
  more than ``floor(dbytes / MSS)`` only where that quotient has a fraction above
  255/256.
* ``shift = min(seg_adv, S)``.
* ``lost_bound(b)``: the index of the third-highest set bit of ``b`` when at
  least three bits are set, else 0. Every clear bit below it has at least three
  SACKed segments above it and is lost in the sense of RFC 6675 IsLost with a
  DupThresh of 3.
* ``ssthresh_loss = max(c'.high_off >> 1, 2 * MSS)`` (RFC 5681 equation 4, with
  FlightSize = HighData - snd_una).

3.2 OPEN
--------

OPEN initialises the connection whatever its state: ``snd_una = ack_num``,
``cwnd = cfg_init_cwnd``, ``ssthresh = cfg_init_ssthresh``, ``high_off = 0``,
the RTT word all zero apart from the last window, which is ``d.rwnd``, and the
scoreboard all zero. The update has ``rxt_valid = 0``.

3.3 Descriptors for a closed connection
---------------------------------------

ACK, TIMEOUT and SENT for a connection whose cwnd is 0 change nothing. The
update is built from the unchanged state with ``closed = 1``, ``stale = 0`` and
``rxt_valid = 0``.

3.4 SENT
--------

When ``delta < 2^31``: ``high_off' = max(high_off, dbytes)``. Nothing else
changes. Otherwise nothing changes and ``stale`` is 0. The update has
``rxt_valid = 0``.

3.5 TIMEOUT
-----------

TIMEOUT follows RFC 6298 section 5.5 and RFC 5681 section 3.1:
``ssthresh' = max(high_off >> 1, 2*MSS)``, ``cwnd' = MSS``,
``in_recovery' = 0``, ``backoff' = min(backoff + 1, 7)``, ``dup_count' = 0``,
scoreboard cleared, ``rxt_next' = 1``. A TIMEOUT in recovery ends it and
keeps RecoveryPoint = HighData (RFC 6675 section 5.1), with
``recover_off' = high_off`` and ``rto_hold' = 1``. A TIMEOUT in the hold
keeps ``recover_off`` and the hold. For an open connection the update
always has ``rxt_valid = 1`` and ``rxt_offset = 0``, so the segment at snd_una
is resent; the scheduler then sends onward from there within the send limit.
Clearing the scoreboard discards SACK information that the receiver may have
reneged on (RFC 2018).

3.6 ACK
-------

An old ACK (``delta >= 2^31``) changes no state at all: its SACK ranges,
duplicate count and RTT sample are ignored. The update is built from the
unchanged state with ``stale = 1``.

Otherwise the steps below are applied in order.

1. RTT (RFC 6298). A sample is taken when ``delta > 0``, ``sample_valid`` is 1
   and the sample is below 2^31. ``R = min(sample, 32767)``. For the first
   sample (``rtt_valid = 0``): ``srtt_x8 = R << 3``, ``rttvar_x4 = R << 1``,
   ``rtt_valid = 1``. Otherwise, with ``s = srtt_x8 >> 3`` and
   ``err = |R - s|``: ``srtt_x8' = srtt_x8 - (srtt_x8 >> 3) + R`` and
   ``rttvar_x4' = rttvar_x4 - (rttvar_x4 >> 2) + err``. A sample also sets
   ``backoff' = 0``.
2. Advance. ``snd_una' = ack_num``,
   ``high_off' = max(high_off, dbytes) - dbytes``,
   ``rxt_next' = max(rxt_next - seg_adv, 0)``.
3. Scoreboard. ``b' = (b >> shift)`` on S bits, then each SACK range is set.
4. Duplicate count (RFC 5681 section 2). ``dup_count' = 0`` when
   ``delta > 0``. When ``delta = 0``, ``high_off != 0``, neither
   ``in_recovery`` nor ``rto_hold`` is set and ``d.rwnd`` equals the last
   window, ``dup_count' = min(dup_count + 1, 3)``. Otherwise it is
   unchanged, so an ACK that only changes the window is no duplicate
   (condition (e)).
5. Recovery exit and end of the hold. When ``in_recovery`` or ``rto_hold`` is
   set and ``delta >= recover_off``: ``in_recovery' = 0`` and
   ``rto_hold' = 0``, and on leaving recovery also ``rxt_next' = 0`` and
   ``cwnd' = ssthresh``. When either is set and ``delta < recover_off``:
   ``recover_off' = recover_off - delta``.
6. Recovery entry (RFC 6675 section 5). When neither ``in_recovery`` nor
   ``rto_hold`` is set before this ACK, ``high_off' != 0``, and
   ``dup_count' = 3`` or (``lost_bound(b') > 0`` and ``b'[0] = 0``):
   ``in_recovery' = 1``, ``recover_off' = high_off'``
   (RecoveryPoint = HighData), ``ssthresh' = ssthresh_loss``,
   ``cwnd' = ssthresh'``, ``rxt_next' = 0``.
7. Window growth (RFC 5681 section 3.1). When ``in_recovery`` is 0 before
   this ACK, no entry happened and ``delta > 0``: in slow start
   (``cwnd < ssthresh``) ``cwnd' = sat(cwnd + min(dbytes, MSS))``; in
   congestion avoidance ``cwnd' = sat(cwnd + max(1, q))`` with
   ``q = floor(cfg_mss_sq / cwnd)`` from ``cc_divider``.
8. Retransmission (RFC 6675 NextSeg rule 1). When ``in_recovery' = 1``: the
   lowest offset ``k`` with ``rxt_next' <= k < bound`` and ``b'[k] = 0`` is
   sent (``rxt_valid = 1``, ``rxt_offset = k``, ``rxt_next' = k + 1``).
   ``bound`` is ``lost_bound(b')``, and ``max(lost_bound(b'), 1)`` on the ACK
   that enters recovery, so the entry always resends the segment at snd_una
   unless it is SACKed (RFC 6675 section 5, step 4.3). Without such a k,
   ``rxt_valid = 0``.
9. Last window. ``d.rwnd`` becomes the last window.

3.7 Send limit and RTO
----------------------

Every update reports the state after the descriptor. Offsets are added to
``snd_una'`` modulo 2^32.

* Outside recovery (``in_recovery' = 0``):
  ``send_limit = snd_una' + min(cwnd', rwnd)``.
* In recovery (RFC 6675 SetPipe on whole segments):
  ``pending = `` number of clear bits k of ``b'`` with
  ``rxt_next' <= k < lost_bound(b')`` (lost, not resent),
  ``resent = `` number of clear bits k of ``b'`` with
  ``lost_bound(b') <= k < rxt_next'`` (resent, not lost, so counted twice
  by SetPipe rule (b)),
  ``pipe = max(high_off' - MSS * (popcount(b') + pending - resent), 0)``,
  ``room = max(cwnd' - pipe, 0)`` and
  ``send_limit = snd_una' + min(rwnd, high_off' + room)``.
* The update has ``recovery = in_recovery'``.
* ``base = rtt_valid' ? (srtt_x8' >> 3) + max(1, rttvar_x4') : cfg_rto_init``,
  ``rto0 = min(max(base, cfg_rto_min), cfg_rto_max)`` and
  ``rto = min(rto0 << backoff', cfg_rto_max)``.

3.8 Events and counters
-----------------------

Each slice pulses ``evt_ack`` for every ACK descriptor, ``evt_rxt`` for every
update with ``rxt_valid = 1`` and ``evt_timeout`` for every TIMEOUT
descriptor, in the cycle in which the update enters the slice's output queue.
``cc_counters`` keeps three 32-bit saturating counters a slice. A core reset
clears them.

4 Slice
=======

4.1 Ports
---------

The slice ports are listed in *Zippeite-TOE congestion-control interfaces*,
section 2. Every input is registered inside the slice next to its pin, and
every output comes from a flip-flop.

4.2 Slot schedule
-----------------

All six SRAMs follow one schedule. A one-bit slot phase toggles every cycle
after reset. SRAM address registers are loaded with a read in read cycles and
with a write in write cycles, so every SRAM alternates between a read slot and
a write slot. Each read cycle issues at most one descriptor, which gives one
descriptor every two cycles.

4.3 Pipeline
------------

Cycle n below means the cycle in which a register loaded at clock edge n holds
its value. Cycle 0 is the slice's input port register.

======= ====================================================================
Cycle   Stage
======= ====================================================================
0       input port register
1       ingress queue entry (written in the cycle after the port register)
2       hazard check and selection in the write cycle, read address
        registers loaded at the next edge (edge 2 or 3, by slot phase)
3       read address and enables at all six macros
4       macro read; data captured into registers beside the macros at edge 5
5-13    compute (segment advance, realign, merge, hole search, RTT, divider,
        window, recovery, send limit)
14      write-back registers (write slot) and update assembly
15      output queue (flow-through when empty)
16      output port register
======= ====================================================================

Selection runs in write cycles, so an uncontended descriptor is read in cycle
2 or 3 and reaches the output port register in cycle 15 or 16. The table
shows the later case, which includes one cycle of waiting for a read slot.
The compute pipeline
has ``COMPUTE_STAGES = 9`` register stages from the capture registers to the
write-back registers.

4.4 Hazards and parking
-----------------------

A connection is in flight from its read to its write-back. The same index may
be read again no earlier than 12 cycles after its previous read (the read slot
after the write-back), and it then reads the written data from the SRAM, so no
bypass exists. The ingress queue has 8 entries. Each read slot issues the
oldest entry whose index is neither in flight nor held by an older entry of the
queue. Entries of other connections pass parked ones. The queue returns one
``ack_credit`` pulse when an entry issues.

An entry issues only while the output queue can take its update: the number
of updates in flight plus those in the output queue must stay below the
output queue's 8 entries.

4.5 Credits
-----------

``ack_credit`` returns one credit of the slice's 8-entry ingress queue. After
reset the slice clears its 512 contexts (one write slot writes the same
address in both banks, 256 write slots) and then returns 8 credits, one per
cycle. ``upd_credit`` gives the slice one credit of the top's egress queue for
that slice. The slice sends an update only against a credit; its credit count
is 0 after reset. The slice can hold at most 7 egress credits.

4.6 Latency
-----------

``slice_latency_cycles`` counts the clock edges from the edge that loads a
descriptor into the slice's input port register to the edge that loads its
update into the output port register, without contention: 16 including one
cycle of waiting for a read slot. ``reread_cycles`` is the number of cycles
between the reads of two back-to-back descriptors of one connection: 12.

5 Top
=====

5.1 Units
---------

=================== ===========================================================
Unit                Function
=================== ===========================================================
cc_ingress          pin registers, 2-entry skid per port, RTT sample, steering
cc_timestamp        ``ts_now`` pin register
cc_spine_stage      registers on every bus between the foot and rows 2 and 3
cc_row_station      2:1 selection into each slice, first southbound register
cc_egress           per-slice update queues, two-grant merge, output buffers
cc_counters         per-slice counters
cc_ahb_regs         AHB-Lite slave, configuration, counter read handshake
=================== ===========================================================

The cells and area of each unit are given in section 9.4.

5.2 Ingress and ordering
------------------------

``ack*_ready`` is a flip-flop output and is high when the port's skid has room.
``ack*_valid`` and ``ack*_desc`` go straight into pin registers with no logic
ahead of them (section 11.2), so the ingress learns whether a descriptor was
sent only a cycle later. ``ack*_ready`` therefore counts every cycle in which
it is high as a sent descriptor: it stays high only while the skid would still
have room after that. It drops for one cycle when a descriptor waits in the
skid and the source sends nothing while ready is high, which an exact count
would not do; at full load the two agree.
The ingress sends each port's head to its slice on that port's broadcast
stream when it holds a credit of that slice. At most one descriptor enters a
slice in a cycle. Descriptors of one connection reach their slice in arrival
order across both ports, with port 0 first within a cycle: a port's head is
held while an older descriptor of the same connection waits on the other port,
and when both heads want one slice the older head goes first.

5.3 Egress
----------

Each slice has an update queue at the foot, bypassed when empty: 6 entries for
rows 2 and 3 and 4 for rows 0 and 1. Each cycle the round-robin merge grants up
to two slices, one to ``upd0`` and one to ``upd1``, and writes each granted
update into its stream's two-entry output buffer. A stream takes a grant only
when its buffer held fewer than two updates at the start of the cycle, so the
merge never reads ``upd*_ready``. An update granted in cycle t is on the pins
from cycle t + 1.

``upd*_valid`` is high while the buffer holds an update, and ``upd*_data``
shows the oldest one until it leaves with the handshake of the interface
document, section 3. With ``upd*_ready`` high each stream carries one update a
cycle. After a stall that filled both entries, ``upd*_valid`` stays high and the
merge writes to the buffer again in the cycle after the first update leaves.

A slice with an update in either entry of one stream's buffer is granted only
on that stream, so its updates leave in order. After a core reset each queue
returns its depth in ``upd_credit`` pulses, starting 16 cycles after the foot's
reset ends, and both buffers are empty.

``upd*_ready`` arrives 480 ps after the clock (section 11.2). It loads only the
read pointer, occupancy and valid flip-flops of its buffer, and never the merge,
the queue pops or the data select. The following table gives the registers of
one buffer. They are plain enable flip-flops on the ungated clock. The free
entry is loaded in every cycle in which the buffer has room, with all zeros
when there is no grant, so the entry enables come from flip-flops only.

================ ====== ==================================================
Register         Bits   Loaded
================ ====== ==================================================
Entries          192    2 x 96, free entry while the buffer has room
Entry sources    16     2 x 8, one-hot slice, with the entry
Write pointer    1      on a grant
Read pointer     1      when an update leaves
Occupancy        2      on a grant or when an update leaves
Valid            1      on a grant or when an update leaves
Total            213    426 for both streams (derived)
================ ====== ==================================================

5.4 Registers per row
---------------------

Instance ``u_slice(2*row)`` is the west slice and ``u_slice(2*row + 1)`` the
east one of row ``row`` (row 0 south).

====== =============== =============== ============== ============== ===========
Rows   In (top)        Out (top)       Ingress credit Egress credit  Total
                                       loop           loop
====== =============== =============== ============== ============== ===========
0, 1   2               2               6 cycles       6 cycles       20
2, 3   3               3               8 cycles       9 cycles       22
====== =============== =============== ============== ============== ===========

6 Reset and clock crossings
===========================

6.1 Resets
----------

``core_rst_n`` is asserted and released asynchronously. It is synchronised at
the foot (two stages) and pipelined to each slice's ``rst_n``. While it is low,
``ack0_ready``, ``ack1_ready``, ``upd0_valid`` and ``upd1_valid`` are forced
low at once.

``fabric_rst_n`` is HRESETn. It is asserted asynchronously and released
synchronously to ``fabric_clk``, as AHB-Lite requires, so the fabric domain
uses it as a synchronous reset without a synchroniser. While it is low,
``ahb_hreadyout`` is forced high and ``ahb_hresp`` low at once.

Each reset must stay low for at least 64 ns with both clocks running.

6.2 Configuration transfer
--------------------------

The fabric side holds a transfer register (not reset) and a request toggle.
The core side keeps a last-seen level, returns it as the acknowledge toggle
and keeps the configuration copies. Each side has a ready flip-flop that is
low in reset and is set one cycle after the side has copied the other side's
synchronised toggle level into its own toggle and last-seen level. A side
takes a toggle only while the other side's synchronised ready is high.

* A configuration write loads the register and marks the configuration
  pending. When pending, not busy and the core ready, the fabric side loads
  the transfer register with the whole configuration and inverts the request
  toggle.
* The core copies the transfer register when the synchronised request differs
  from its last-seen level, and sets ``cfg_valid``.
* When the core side is ready and does not hold a configuration, it requests
  one through a synchronised ``cfg_valid`` of 0, and the fabric side sends the
  whole configuration once. So after a core reset the core again matches what
  software reads back.
* A fabric reset alone clears the fabric registers and copies the core's
  acknowledge level into the request toggle. The core copies stay as they are,
  whatever the number of earlier writes.
* ``ack0_ready`` and ``ack1_ready`` stay low after a core reset until the
  configuration transfer has arrived and every slice has returned its first
  credit.

6.3 Counter reads
-----------------

A counter read loads a held selection and inverts a request toggle. The core
side captures the selected counter into a held data register with a valid flag,
and returns the acknowledge toggle. The AHB data phase waits
(``ahb_hreadyout`` low) until the acknowledge arrives. It ends with ERROR when
the core is in reset or not ready, or when the valid flag is 0. The value and
the flag change only with the acknowledge toggle, so they are stable while
the fabric side loads them. A core reset copies the request level to the
acknowledge and clears the flag only in a cycle that changes the acknowledge,
so a request made during a core reset ends with ERROR and a read acknowledged
before it keeps its count.

7 AHB-Lite registers
====================

Only word accesses (``ahb_hsize = 2``) to mapped addresses are accepted. Any
other access, a write to a read-only register, or an access to a core-domain
register while the core is in reset or has no configuration ends with the
two-cycle ERROR response. ``ahb_haddr[31:12]`` is ignored.

=========== ======================= ====== ====================================
Offset      Register                Access Content
=========== ======================= ====== ====================================
0x000       ID                      RO     0x43430001
0x004       STATUS                  RO     bit 0 core ready, bit 1 core in
                                           reset, bit 2 transfer pending
0x010       MSS                     RW     [13:0]
0x014       INIT_SSTHRESH           RW     [23:0]
0x018       RTO_INIT                RW     [15:0]
0x01C       RTO_MIN                 RW     [15:0]
0x020       RTO_MAX                 RW     [15:0]
0x024       MSS_RECIP               RO     [22:0]
0x028       INIT_CWND               RO     [15:0]
0x100+16s   ACK_COUNT slice s       RO     core domain
0x104+16s   RXT_COUNT slice s       RO     core domain
0x108+16s   TIMEOUT_COUNT slice s   RO     core domain
=========== ======================= ====== ====================================

STATUS bit 2 is set by a configuration write and by the fetch that follows a
core reset, and stays set until the core's acknowledge of the transfer that
carries the configuration has returned. While bit 0 is 1 and bit 2 is 0, the
core holds what software reads back, except after a fabric reset alone that no
configuration write has followed (section 6.2).

8 Timestamp input
=================

``ts_now[31:0]`` is the transmit scheduler's current TSval count, in the
``core_clk`` domain. It advances by 0 or 1 a cycle. The RTT sample of an ACK is
``ts_now - tsecr``, with ``ts_now`` as sampled at the edge that loads the
descriptor's pin register, so TSval and the sample come from one clock whatever
the reset history of either side.

9 Floorplan
===========

9.1 Slice outline
-----------------

The slice is a rectangle with every port on the edge that faces the spine. The
west slice of a row is laid out with its ports on the east edge, and its east
partner is the same layout placed with an MY mirror, so one pin order serves
both orientations. The slice routes signals on M1 to M6 and takes its supply
from M6 pins.

The built slice die is 144.94 x 177.39 um (run ``top_route_19``). Its core
is 142.776 x 175.23 um and sits 1.08 um (four rows, 20 sites) inside the die
on every side. ``make unit-cells`` gives the outline, cell and area figures
of this section from the database of that run, and the macro positions are
read from the same database. They follow from the floorplan settings of the
slice.

The height is set by the two ``fakeram_256x128`` macros stacked in each outer
column. The core height of 175.0 um in the settings is rounded up to 649
rows of 0.27 um. The lower macro of each outer column stands on the first M4
track above the core edge, and the upper one is placed a track below the
core top and then moved up onto the next M4 track. No placement halo is set
on the macros. The following table derives the height.

=========================== ========== ==============================================
Dimension                   Size (um)  Basis
=========================== ========== ==============================================
Two fakeram_256x128         168.00     2 x 84.0, context and scoreboard columns
Gap between the two macros  7.20       from 85.104 to 92.304 um above the die edge
Track offsets               0.03       0.024 below the lower macro, 0.006 above the
                                       upper one
Core height                 175.23     649 x 0.27, from 175.0 rounded up
Die margins                 2.16       2 x 1.08
Die height                  177.39     derived
=========================== ========== ==============================================

The width is the sum of the three macro columns, their pin channels and the
logic region (section 9.2). The flow derives a core width from each synthesis
as the synthesised cell and macro area divided by 51% of the core height (the
starting utilisation of 53% less a tap share of 2%), rounded up to the
0.054 um site grid. The outline was fixed at RTL freeze by that calculation,
and the core width stays at 142.776 um. On the synthesis of run
``top_route_19`` the flow derived 143.748 um, 18 sites wider than the
frozen width, and the synthesised cells, taps and macros fill 51.8% of the
frozen core.

The following table gives the area of the built slice (run ``top_route_19``,
``make unit-cells``). The utilisation counts standard cells, taps, row ends
and macros over the core.

=========================== ======== ============ ============================================
Item                        Count    Area (um2)   Basis
=========================== ======== ============ ============================================
fakeram_256x128             4        5,617.9      16.72 x 84.0 um each
fakeram_256x64              2        1,404.5      16.72 x 42.0 um each
Standard cells, synthesised 38,387   5,822.1      0.152 um2 average
Standard cells, routed      48,311   6,935.5      after repair, clock tree and hold cells
Taps and row ends           4,042    117.9        one tap every 25 um, one cell at each row end
Core                                 25,018.6     142.776 x 175.23 um
Utilisation, routed                  56.3%        derived
=========================== ======== ============ ============================================

The built slice is larger than the plan at every step, and the outline was
not cut back to the planned width. The following table sets the built
figures (run ``top_route_19``) against the plan, which assumed 26,000 cells
of 0.15 um2 and a core of 120 x 175 um.

=========================== ============ =========== ===================================
Item                        Plan         Built       Difference
=========================== ============ =========== ===================================
Standard cells, synthesised 26,000       38,387      +48%
Standard-cell area, synth.  3,900 um2    5,822.1 um2 +49%
Standard cells, routed                   48,311      +9,924 on the synthesis
Standard-cell area, routed               6,935.5 um2 +1,113.4 um2 on the synthesis
Core width                  120 um       142.776 um  +22.776 um, all in the logic region
Core height                 175 um       175.23 um   row grid
Utilisation, synthesised    53% at start 51.8%       standard cells, taps and macros
Utilisation, routed                      56.3%       over the core
=========================== ============ =========== ===================================

The scoreboard is built at 64 segments (``SCOREBOARD_SEGMENTS``). The divider
and the scoreboard hold 19,836 of the synthesised cells. Hold cells make up
8,148 of the routed cells (831.6 um2), which the plan did not count.

The following table gives the cells of each unit, synthesised
(``1_synth.v``) and routed (``final.odb``), from run ``top_route_19``
(``make unit-cells``). The row ``cc_slice module`` counts the cells of the
slice module outside its units, which are the capture, configuration, tag
and write-back registers and the clock gates of the compute stages. A resized
cell keeps its unit. The placement stage first removes the buffers of
synthesis, and every cell that the flow adds afterwards is counted in a group
of its own. The fill row counts the filler cells of the routed slice.

=============== ============ ============ ============ ============
Unit            Synth. cells Synth. (um2) Routed cells Routed (um2)
=============== ============ ============ ============ ============
u_issue                4,254        915.0        4,025        898.4
u_rtt                  1,976        304.4        1,917        300.1
u_scoreboard           8,691      1,114.6        8,282      1,085.1
u_window               1,982        335.4        1,935        332.0
u_divider             11,145      1,342.6       10,553      1,299.3
u_recovery             4,765        763.9        4,666        757.6
u_output               2,083        433.2        1,950        423.8
cc_slice module        3,490        613.0        3,290        600.2
Clock tree                                         934        185.6
Hold cells                                       8,148        831.6
Port buffers                                       416         30.4
Repair buffers                                   1,979        181.1
Scan stitching                                      16          1.6
Tie cells                  1          0.0          200          8.7
Logic cells           38,387      5,822.1       48,311      6,935.5
Taps                                               838         24.4
Row ends                                         3,204         93.4
Fill                                           355,653     10,107.9
Physical cells                                 359,695     10,225.8
fakeram_256x128            4      5,617.9            4      5,617.9
fakeram_256x64             2      1,404.5            2      1,404.5
Macros                     6      7,022.4            6      7,022.4
=============== ============ ============ ============ ============

9.2 Macro columns
-----------------

The six macros stand in three columns along the far edge. From the far edge
inwards these are the context, scoreboard and RTT columns. Every macro is
placed MY so that its M4 pin edge faces the ports. Each column is followed by
a pin channel of 10 um that carries a soft placement blockage. The next
column starts on the 0.054 um site grid, 0.01 um past its channel.

The two RTT macros (2 x 42.0 um) are stacked in the middle of their column
with a gap of 1.104 um, which is the 1.0 um macro halo of the settings rounded
up to whole rows and moved onto the next M4 track. The stack takes 85.10 um
of the column and leaves 90.13 um of it to standard cells, 45.10 um below
and 45.03 um above (slice of run ``top_route_19``).

The capture registers sit between the RTT column and the port-side logic,
together with the compute stages. The issue and output units sit along the
port edge. The following table adds up the built width from the far edge,
from the database of run ``top_route_19`` (``make unit-cells`` gives the die
and core). The plan had the same columns and channels and a logic region of
39.84 um, so the whole 22.776 um of extra core width went to the logic
region.

=================== ========== ================================================
Region              Width (um) Content
=================== ========== ================================================
Die margin          1.08       20 sites
Context column      16.72      two fakeram_256x128
Pin channel         10.00      soft placement blockage
Site rounding       0.01       next column on the site grid
Scoreboard column   16.72      two fakeram_256x128
Pin channel         10.00      soft placement blockage
Site rounding       0.01       next column on the site grid
RTT column          16.72      two fakeram_256x64, standard cells above and
                               below
Pin channel         10.00      soft placement blockage
Logic region        62.60      capture registers, compute, issue and output
Die margin          1.08       port edge, 20 sites
Total               144.94     die width, derived
=================== ========== ================================================

9.3 Slice ports
---------------

The slice has 435 port bits (derived from *Zippeite-TOE congestion-control
interfaces*, section 2). The descriptor (160), update (96), configuration
(152) and scan (16) buses make 424 of them, and eleven single-bit ports make
the rest. They are placed on M4 and M6 along the spine-facing edge. The pins
stand on the die edge, so the tracks are counted over the die height of
177.39 um (run ``top_route_19``, section 9.1) and not over the core height
of 175.23 um. The following table gives the tracks of that edge from the
platform's track offsets and pitches (derived).

======== =========== ================ ========== ======================
Layer    Pitch (um)  First track (um) Direction  Tracks on 177.39 um
======== =========== ================ ========== ======================
M4       0.048       0.012            horizontal 3,696
M6       0.064       0.016            horizontal 2,772
Total                                            6,468
======== =========== ================ ========== ======================

The ports use 6.7% of the edge tracks (derived), so every bus can be kept in
one contiguous group of pins.

9.4 Top outline
---------------

The top is a vertical spine at the centre with four rows of mirrored slice
pairs, and a foot along the south edge. The foot holds the ingress, the
timestamp register, the counters and the AHB unit, and the egress queues
start there. The row stations stand in the spine beside their rows. The top
routes signals on M1 to M7 and carries its power grid on M8 and M9.

The built top die is 358.56 x 767.61 um and its core 356.40 x 765.45 um, 1.08
um inside the die (run ``top_route_19``, ``make unit-cells``). The slice rows
start on a 1.728 um grid, a common multiple of the M4 and M6 track pitches,
so the pins of both slice orientations land on the top's tracks. The
following table derives the outline from the frozen slice
outline (section 9.1) and the floorplan settings of the top, and every size
in it matches the database of run ``top_route_19``.

========================== ========== ===================================================
Dimension                  Size (um)  Basis
========================== ========== ===================================================
Slice pair                 289.872    2 x 144.936
Spine                      60.000     section 9.5
West margin                4.320      die margin
East margin                4.368      die margin, die width rounded up to the 0.054 um
                                      site grid
Width                      358.560    derived
Foot with south margin     41.472     40 rounded up to the 1.728 um grid (24 steps)
Rows                       709.560    4 x 177.39
Channels between rows      12.150     3 x 4.05
North margin               4.428      die margin, die height rounded up to 0.27 um rows
Height                     767.610    derived
Row pitch                  181.440    177.39 + 4.0 rounded up to the 1.728 um grid
                                      (105 steps)
========================== ========== ===================================================

The channels between rows are 4.05 um wide, the 4.0 um of the settings plus
the rounding of the row pitch. Hard blockages cover them, the strip above the
north row and the margins beside the slices, so they hold no cells. Because
every slice port faces the spine, no bus crosses a channel. The middle of the
south row is 130 um above the south die edge and that of the north row 674 um
(derived). The runs to rows 2 and 3 are two and three row pitches
(363 and 544 um) longer than that of the south row, which is why those rows
have a spine stage each way (section 5.4).

The placed egress queues reach up the spine beside rows 0 and 1, with egress
cells up to 332 um above the south edge in run ``top_route_7`` (unit extents
from ``layout_png.py``, run record top_route_7, section 2).

All top pins sit on the south edge next to the spine, on M5 and M7. There are
704 of them: two descriptor ports of 162, two update streams of 98,
``ts_now`` (32), the AHB slave (114), 32 scan data pins and six clock, reset
and test pins. With one pin on every second track of each layer the edge takes
18.2 pins per micrometre, so the pins need a window of at least 39 um centred
on the spine (derived). They are spread evenly over a 120 um window, one on
every third of those slots, so that the input and hold buffers behind them
have room in the foot.

Standard cells stand only in the foot and the spine. The following table
gives the area of the built top, routed after the third ECO round
(``final.odb``, run ``top_route_19``, ``make unit-cells``). The utilisation
counts standard cells, taps, row ends and the slices over the core, and the
density counts standard cells, taps and row ends over the area left free by
the slices and the hard blockages.

=================================== ============ ==================================
Item                                Routed       Basis
=================================== ============ ==================================
Core area (um2)                     272,806.4    356.40 x 765.45 um
Slices (um2)                        205,681.6    8 x 144.936 x 177.39 um
Free area (um2)                     57,899.2     foot 14,395.7, spine 43,503.5
Standard cells                      53,601
Standard-cell area (um2)            8,752.8
Taps and row ends                   9,413
Tap and row-end area (um2)          274.5
Utilisation                         78.7%        derived
Density in the foot and spine       15.6%        derived
=================================== ============ ==================================

The following table gives the cells of each unit of the top, synthesised
(``1_synth.v``) and routed (``final.odb``), from run ``top_route_19``
(``make unit-cells``). The row ``cc_top module`` counts the cells of the top
module outside its units. Synthesis leaves 324 buffers and the 15 scan-out
gates there, and the placement stage removes the buffers. The slices are
counted as macros. They are the slice of run ``top_route_19``, whose cells
are given in section 9.1. The placed top holds 903 hold cells
(``5_detail.odb``, ``make hold-loads``). The routed top adds the clock tree
and the rest of its 7,275 hold cells, and its free rows are filled with decap
and filler cells.

================== ============ ============ ============ ============
Unit               Synth. cells Synth. (um2) Routed cells Routed (um2)
================== ============ ============ ============ ============
u_ingress                 3,692        628.7        3,502        616.8
u_timestamp                  64         13.1           64         13.1
u_core_reset_sync             6          1.0            6          1.0
u_spine_north               970        198.0          970        212.1
u_spine_south               808        164.9          808        167.3
g_row[0].u_station        2,157        349.2        2,015        338.9
g_row[1].u_station        2,194        356.4        2,017        343.7
g_row[2].u_station        2,121        341.9        2,017        334.8
g_row[3].u_station        2,103        340.6        2,015        344.9
u_egress                 14,197      2,538.3       13,063      2,460.5
u_counters                4,946        684.4        4,635        661.9
u_ahb_regs                2,577        383.3        2,426        377.8
cc_top module               339         24.9           15          1.3
Clock tree                                          2,113        389.2
Hold cells                                          7,275        670.5
Port buffers                                          669         50.3
Repair buffers                                      9,911      1,754.6
Scan stitching                                         62         13.3
Tie cells                     1          0.0           18          0.8
Logic cells              36,175      6,024.8       53,601      8,752.8
Taps                                                3,727        108.7
Row ends                                            5,686        165.8
Decap                                             162,764     46,236.7
Fill                                               34,691        713.8
Physical cells                                    206,868     47,225.0
cc_slice                      8    205,681.6            8    205,681.6
Macros                        8    205,681.6            8    205,681.6
================== ============ ============ ============ ============

9.5 Spine tracks
----------------

The busiest part of the spine is the segment beside the south row, which
carries every bus between the foot and the upper rows. The following table
gives the signals that cross it (derived).

============================== ====== ==========================================
Bus                            Bits   Content
============================== ====== ==========================================
Broadcast streams, north       328    2 x (valid, slice number, descriptor)
Configuration, north           152    one copy for all rows
Reset and egress credits       9      ``rst_n`` and one ``upd_credit`` a slice
Row outputs, south             808    8 slices x (credit, valid, update, events)
Scan links and test controls   130    64 slice scan inputs and 64 outputs, counted
                                      in full, ``scan_en``, ``test_mode``
Total                          1,427
============================== ====== ==========================================

The following table gives the vertical tracks available to them (derived).

=============================== =========== ========
Layer and place                 Pitch (um)  Tracks
=============================== =========== ========
M5 in the 60 um spine           0.048       1,250
M7 in the 60 um spine           0.064       937
M7 over slices, inner 30 um     0.064       936
Total                                       3,123
=============================== =========== ========

The spine's own M5 and M7 tracks (2,187) hold the segment at 65%, and with
the M7 tracks over the inner 30 um of each slice the 1,427 signals use 46% of
the tracks (derived). The spine was first planned at 30 um, where the
segment needed the M7 tracks over the slices as well (70% of 2,029). The
global router did not move the long runs onto them, and the top did not
route (run top_route_1), so the spine is 60 um wide. M3 in the spine is left
to the stations' own wiring.

10 Clocking and test
====================

10.1 Clock trees
----------------

The following table lists the clocks and their sinks.

=========== ============ ========= ===============================================
Clock       Functional   Shift     Sinks
=========== ============ ========= ===============================================
core_clk    937.5 MHz    100 MHz   foot, spine stages, row stations, slices
fabric_clk  250 MHz      100 MHz   fabric side of ``cc_ahb_regs`` in the foot
=========== ============ ========= ===============================================

``core_clk`` enters at its pin on the south edge and runs up the spine. The
top's tree ends at the foot's registers, the spine stages, the row-station
registers and the clock pin of each slice. Each slice clock pin is balanced
against the station flops of its own row, with the slice's insertion delay
counted as part of the pin's latency, so the slice registers and the station
registers see one arrival. Inside the slice one tree drives every register
and the clock pins of the six SRAMs, which are balanced with the registers and
have no tree of their own.

At every corner the clock arrives at the eight slices' registers within 30 ps
of each other, counted as the arrival at each slice clock pin plus the
slice's own insertion delay (its Liberty view's clock-tree path). This is the
30 ps that sign-off allows between the registers on port paths and their
mean arrival, because every slice port is a port path at the top. The top's
flow balances the eight slice clock pins at the SS and FF corners at once,
in its tree stage and in each routed ECO round, and its stages fail with
the pins more than 25 ps apart at SS or FF (its report stage also at TT),
5 ps under the limit for the difference between the flow's parasitics and
sign-off's. ``make targets-signoff`` checks the 30 ps at SS, TT and FF on
sign-off's parasitics.

``fabric_clk`` drives only the fabric-side registers of the AHB unit, and its
tree stays inside the foot.

10.2 Clock gating
-----------------

Clock gating is used at both levels with the library's integrated clock gate
(ICG). The test enable (SE) of every gate is tied to ``scan_en``, so every gate
is open during shift.

10.3 Scan chains
----------------

Every flip-flop is a scan flop of the SDFH family, and no chain mixes the two
clock domains. Each slice has eight chains. The top has sixteen, and the
following table gives their contents.

=========== ================================================== ============
Top chain   Content                                            Clock
=========== ================================================== ============
0 to 10     four slice chains and a share of the top's core    core_clk
            flops
11 to 14    five slice chains and a share of the top's core    core_clk
            flops
15          fabric-side flops of the AHB unit only             fabric_clk
=========== ================================================== ============

Chain k of slice s has the global number 8s + k. Top chain c takes global
chains 4c to 4c + 3 for c from 0 to 10, and 44 + 5(c - 11) to 48 + 5(c - 11)
for c from 11 to 14, which uses all 64 slice chains once (11 x 4 + 4 x 5).

The chains are stitched from the placed flops after global placement. Each
slice chain takes a horizontal band of the slice's flops, counted bottom up,
with the same count in every chain but the last. Each top core chain takes an
equal share of the top's ``core_clk`` flops after its last slice chain and
ends at the AND gate that opens its ``scan_out`` pin with ``scan_en``.

Where a top chain passes from one clock branch to another, including from a
slice chain to the top flops behind it, a lockup latch (``DLLx1_ASAP7_75t_L``,
named ``scan_lockup_<chain>_<n>``) is inserted. It is clocked by the
launching branch and passes a new bit only when that clock falls, which
gives the hop half a shift period of hold margin against the skew between
the branches. The latch behind a slice chain is placed beside the slice and
clocked from the net of the slice's clock pin.

The following table gives the chains of the built design as traced and
shifted by ``make scan`` in run ``top_route_19``. The top's figures include
the flops of its eight slices. The longest chain is derived from the shift
cycles, which the check sets to twice the longest chain.

========= ======= ======== ============= ===================== ============
Level     Chains  Flops    Shift cycles  Longest chain (flops) Result
========= ======= ======== ============= ===================== ============
cc_slice  8       7,674    1,920         960                   SCAN PASS
cc_top    16      71,806   10,934        5,467                 SCAN PASS
========= ======= ======== ============= ===================== ============

Slice chains 0 to 6 hold 960 flops each and chain 7 holds 954. The top holds
10,414 flops outside its slices (derived), and its chains also pass through
60 lockup latches. At 100 MHz one load or unload of its longest chain
takes 54.7 us (derived).

10.4 Modes and case analysis
----------------------------

Timing is signed off in two modes. The following table gives the case
analysis and the clock periods of each.

====== ========= =========== ============ ============
Mode   scan_en   test_mode   core_clk     fabric_clk
====== ========= =========== ============ ============
func   0         0           1066.67 ps   4000 ps
shift  1         1           10000 ps     10000 ps
====== ========= =========== ============ ============

Capture cycles are not timed as a mode of their own. The two clocks stay
asynchronous in both modes.

11 Timing budgets
=================

11.1 Corners
------------

Setup is checked at SS 0.63 V 100 C, and hold at SS and at FF, with 5%
on-chip variation. The clock uncertainty is 32 ps for setup and 8 ps for hold
in both modes. The SRAMs have a typical timing view only, which stands in at
every corner, so timing through them is an estimate.

11.2 Top ports
--------------

The external delays are counted from the mean arrival of the clock at the
block's registers, and every minimum delay is 0 ps. The following table gives
the maximum delays and the time left inside the top (derived).

====================================== ====== ========== =========== ===========
Ports                                  Dir    Clock      Delay (ps)  Left (ps)
====================================== ====== ========== =========== ===========
``ack*_valid``, ``ack*_desc``          in     core_clk   693         373.7
``ack*_ready``                         out    core_clk   693         373.7
``upd*_valid``, ``upd*_data``          out    core_clk   480         586.7
``upd*_ready``                         in     core_clk   480         586.7
``ts_now``                             in     core_clk   480         586.7
``ahb_*`` inputs, ``fabric_rst_n``     in     fabric_clk 1600        2400
``ahb_*`` outputs                      out    fabric_clk 1600        2400
``scan_in``, ``scan_out``              both   per chain  half period half period
====================================== ====== ========== =========== ===========

The ACK ingress gives 65% of the period to the outside because the receive
parsers sit at the far die edge. That leaves 373.7 ps, about 370 ps, from the
pin to the D input of the first ingress flop, and the setup uncertainty takes
32 ps of it. The ingress pin registers therefore sit in the foot directly
behind the pins with no logic ahead of them.

``core_rst_n`` has no input delay. Its paths to the synchronisers and to the
forced ``ack*_ready`` and ``upd*_valid`` are bounded to one ``core_clk``
period.

The scan data ports are timed for setup in shift mode only. In functional
mode ``scan_en`` is held low by case analysis, so no flop takes its SI input.
Each core chain's ``scan_out`` pin is gated by ``scan_en``: outside shift
mode it reads 0, and no functional path reaches it. ``scan_out[15]``, the
``fabric_clk`` chain, carries its last flop in both modes and is timed in
both. The paths from ``scan_in`` keep their hold check in both modes. A ``scan_in`` pin can drive
a slice's ``scan_in`` pin in the north row, about 700 um up the spine, which
the functional period could not carry.

11.3 Slice ports
----------------

The slice port budgets are the project's own and are listed in *cc_slice
port budgets*, section 2. Each budget is the part of the period given to the
top, counted from the mean ``core_clk`` arrival at the slice's registers.
The budgets set before the first slice run gave the top 60 to 64% of the
period. They were rebudgeted once, from the first flat extracted timing of
the top (``make flat-timing`` on the final layout of run ``top_route_3``),
and do not change after that. In functional mode the rebudgeted values give
the top 46.5% (``rst_n``) to 66.6% (``ack_credit``) of the period.

11.4 Credit loops and queue sizes
---------------------------------

The credit loops of each row are given in section 5.4. A slice sends at most
one update every two cycles, so over an egress loop of L cycles at most
ceil(L/2) of its updates are outstanding before the first credit comes back.
Each egress queue holds that number plus one entry, which covers a cycle in
which the merge grants another slice. The following table derives the depths
and the rate that the credits allow.

====== ============ =============== ============ ==========================
Rows   Egress loop  ceil(L/2) + 1   Queue depth  Credit-limited rate (M/s)
====== ============ =============== ============ ==========================
0, 1   6 cycles     4               4            625.0
2, 3   9 cycles     6               6            625.0
====== ============ =============== ============ ==========================

Both rates are above the slice rate of 468.75 M/s. Four entries on the
9-cycle loop would allow only 416.7 M/s (derived).

The ingress holds 8 credits of each slice's 8-entry ingress queue and sends at
most one descriptor to a slice in a cycle. The 8 credits therefore cover the
8-cycle ingress loop of rows 2 and 3 even at one descriptor a cycle, and leave
two spare on the 6-cycle loop of rows 0 and 1. At the slice rate the loops
need only 3 or 4 credits, and the rest of the queue takes parked entries and
bursts.

11.5 Throughput
---------------

The following table derives the rates of each stage.

=============================== ============ ========================================
Stage                           Rate (M/s)   Derivation
=============================== ============ ========================================
One slice                       468.75       one descriptor every two cycles
Eight slices, load spread       3,750        8 x 468.75
Ingress pins                    1,875        two ports, one descriptor a cycle each
Egress merge                    1,875        two streams, one update a cycle each
Subsystem, load spread          1,875        lowest of the three above
Subsystem, one slice loaded     468.75       one slice
=============================== ============ ========================================

The requirement of 1,190 M/s (both ports, minimum frames) is met when the load
covers at least three slices (1,190 / 468.75 = 2.54), taken in turn or at
random. With the top bench's workload confined to slices 0 to 2
(``scripts/rate_three_slices.py`` on the RTL of 83e2f0f), three slices in
turn gave 1,412.8 M/s and three chosen at random 1,238.6 to 1,277.7 M/s over
six seeds. Consecutive connection numbers go
to different slices because the slice is ``conn_id[2:0]``.

12 Latency budget
=================

Latency is counted in ``core_clk`` edges without contention. The following
table adds up the register stages of the top (section 5.4) and the slice
latency (section 4.6) for each row.

====== ======== ======= ========= ======= ======= =======
Rows   Top in   Slice   Top out   Total   Limit   Spare
====== ======== ======= ========= ======= ======= =======
0, 1   2        16      2         20      27      7
2, 3   3        16      3         22      27      5
====== ======== ======= ========= ======= ======= =======

The slice uses 16 of its allowed 20 cycles port to port. The four spare cycles
are kept for up to four more compute stages (``COMPUTE_STAGES`` up to 13),
should timing closure need them. A spare stage moves the write-back later, and
writes use only write slots. One or two spare stages therefore put the
write-back registers at cycle 16, and three or four put them at cycle 18. The
next read slot then gives a re-read of 14 or 16 cycles, within the limit of 16
and up from the present 12. The slice latency grows by the same two or four
cycles to at most 20, and the worst row to at most 26 cycles pin to pin
(derived).

13 Reset lengths
================

13.1 Minimum length
-------------------

The minimum reset length of section 6.1 comes from the synchronisers and
pipelines that must settle while a reset is low. A two-stage synchroniser
passes a level after two or three edges of its clock, and three are counted
for each. The steps are added in series, which overstates the chains where
they overlap. The reset pipeline of rows 2 and 3 is the spine stage, the row
station and the slice pin register. The following table gives the chain of a
core reset (derived).

==================================================== =========== ====== =========
Step                                                 Clock       Edges  Time (ns)
==================================================== =========== ====== =========
Foot synchroniser takes the low level                core_clk    3      3.2
Reset pipeline to the slices of rows 2 and 3         core_clk    3      3.2
Core ready flip-flop cleared                         core_clk    1      1.1
Fabric side sees the core in reset and not ready     fabric_clk  3      12.0
Toggle launched in the last cycle before that        fabric_clk  1      4.0
Core side copies it                                  core_clk    3      3.2
Total                                                                   26.7
==================================================== =========== ====== =========

The following table gives the chain of a fabric reset (derived).

==================================================== =========== ====== =========
Step                                                 Clock       Edges  Time (ns)
==================================================== =========== ====== =========
Fabric registers cleared                             fabric_clk  1      4.0
Core side sees the fabric not ready                  core_clk    3      3.2
Acknowledge toggled in the last cycle before that    core_clk    1      1.1
Fabric side copies it                                fabric_clk  3      12.0
Total                                                                   20.3
==================================================== =========== ====== =========

The minimum of 64 ns is 60 ``core_clk`` cycles and 16 ``fabric_clk`` cycles,
2.4 times the longer chain (derived).

13.2 After release
------------------

After a core reset each slice clears its 512 contexts in 256 write slots, which
takes 512 cycles, before it returns its first ingress credit (section 4.5).
``ack0_ready`` and ``ack1_ready`` therefore stay low for at least 512
``core_clk`` cycles (546 ns) after the release (derived). While
``fabric_rst_n`` is high they rise at most 530 cycles (565 ns) after the
release (522 in this design).

14 Power and IR drop
====================

14.1 IR-drop budget
-------------------

The static IR drop is limited to 3% of the supply on each rail, split between
the levels as in the following table.

=============== ======== ================================================
Level           Share    Path
=============== ======== ================================================
Top             2%       bumps to the power pins of each slice
Slice           1%       slice M6 power pins to its cells
Total per rail  3%       VDD and VSS each
=============== ======== ================================================

14.2 Supply and power assumptions
---------------------------------

The top is fed from an assumed flip-chip bump grid with one VDD and one VSS
bump in every 50 x 50 um cell on M9, the grid starting at the die's lower
left corner. Over the 358.56 x 767.61 um outline that gives 128 bumps on each
rail, counting the cells cut by the die edge (derived). Each bump is taken to
have a pad 16 um long on the M9 strap of its rail nearest the bump, and feeds
the strap along the pad. The top's grid uses M8 and M9 and reaches each slice
through the slice's M6 power pins.

The SRAM power used in the IR analysis is assumed, as given in the following
table. The figures per macro are estimates and the totals are derived.

================= ============ ======== ===================
Macro             Power (mW)   Count    Per slice (mW)
================= ============ ======== ===================
fakeram_256x128   3.0          4        12.0
fakeram_256x64    1.8          2        3.6
Slice total                             15.6
Eight slices                            124.8
================= ============ ======== ===================

Standard-cell power is taken from the power analysis of each block's own
netlist.

14.3 Threshold-voltage mix
--------------------------

SLVT cells may make up at most 32% of the cells of each level, counted
separately for the slice and the top. LVT cells are not restricted.
