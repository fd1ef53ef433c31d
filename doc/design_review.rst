.. ============================================================================
.. design_review.rst
.. Findings against the plan and their coverage
.. ============================================================================

=====================================================
Zippeite-TOE congestion-control design review
=====================================================

1 Findings
==========

The plan was read against the requirements, and each doubt was worked
through as a concrete case. A second reading of the plan found
further cases. Every finding is listed in the table below with its failing
case, severity, the fix now in the specification and the test or run that
covers it. Findings R1 to R9 come from the design review of the plan, and C1 to
C6 from the second reading. C7 comes from the top's sign-off timing of run
top_route_6 and is the only finding in the table that was found by running the
flow on the design.

==== ======== ======================================== ======================================== ========================================
ID   Severity Failing case                             Fix                                      Covered by
==== ======== ======================================== ======================================== ========================================
R1   serious  16 top chains of four slice chains each  Top chain 15 holds only fabric_clk       ``make scan-top``, which traces every
              leave no chain for the fabric_clk flops  flops; chains 0 to 10 take four slice    chain's clock domain and flushes it;
              without mixing clock domains.            chains and 11 to 14 take five.           ``make scan-top-bad`` fails on a core
                                                                                                flop moved onto chain 15.
R2   serious  Four egress credits over a 9-cycle loop  Egress queues of half the row's loop     cc_top_tb run ``row3_rate``
              give a row 3 slice 417 M/s, below its    plus one entry: 6 for rows 2 and 3, 4    (``FIGURE row3_rate_mps``, at least
              468.75 M/s.                              for rows 0 and 1, bypassed when empty.   468).
R3   serious  Counting every named register gave 27    One spine stage each way for rows 2 and  cc_top_tb run ``latency`` on an
              cycles pin to pin for rows 2 and 3.      3 only, steering after the pin           instance of every row, and
                                                       register, queue bypass, slice at most    ``slice_latency_cycles``.
                                                       16. Worst row 22.
R4   serious  A fabric reset after an odd number of    Ready flip-flops on both sides, toggle   cc_top_tb runs ``fabric_reset``,
              writes, or a core reset during a         level copied at reset exit, transfer     ``core_reset`` and ``both_resets``.
              counter read, looked like a transfer.    register never reset, ERROR while the
                                                       core is in reset, whole configuration
                                                       resent after a core reset.
R5   serious  Handshakes stayed live for two or three  Raw resets force ack*_ready and          cc_top_tb run ``handshake_reset``,
              edges after a reset pin fell.            upd*_valid low and ahb_hreadyout high    each reset in every cycle of a
                                                       at once, bounded by set_max_delay.       transfer.
R6   serious  Every duplicate ACK named the first      rxt_next (HighRxt + 1) kept per          cc_slice_tb run ``sack`` and cc_top_tb
              hole again (holes 0, 5 and 10).          connection, realigned on each            run ``sack_recovery``: offsets 0, 5,
                                                       cumulative ACK, search starts there.     10 in order.
R7   minor    A grid fed over all its top straps       Top fed at an assumed bump grid, one     The top's ir check, fed at those
              shows almost no drop.                    VDD and one VSS bump in every 50 um      points (``signoff/cc_top_power.toml``,
                                                       cell on M9.                              written by the power-grid stage).
R8   minor    Spare compute stages were miscounted.    Four spare stages (write-back at 16 or   ``reread_cycles`` in cc_slice_tb.
                                                       18 still re-reads within 16 cycles).
R9   serious  A later ACK on one port overtook an      Ingress keeps arrival order per          cc_top_tb run ``order`` and
              earlier one of the same connection       connection across ports; an ACK below    cc_slice_tb run ``old_ack``.
              waiting on the other port.               snd_una is old.
C1   serious  The RTT sample subtracted tsecr, which   Top input ts_now from the TSval clock;   cc_top_tb run ``timestamp`` (TSval
              the transmitter stamps from its own      the ingress takes ts_now - tsecr; the    5,000,000 echoed at ts_now
              clock, from the slice's own counter.     slice keeps no counter.                  5,000,010 gives 10 ticks).
C2   serious  Without HighData, ssthresh and the       SENT descriptors report HighData, kept   Model tests and cc_slice_tb run
              recovery point came from cwnd (cwnd      as high_off per connection; FlightSize,  ``recovery``.
              100 segments, 10 sent).                  recovery point and pipe derive from it.
C3   serious  After reneged SACKs a TIMEOUT found no   TIMEOUT clears the scoreboard and        Model tests and cc_slice_tb run
              hole and returned no retransmission.     always returns offset 0 as valid.        ``recovery``.
C4   serious  After a fabric reset alone the core      Ready flip-flop set one cycle after the  cc_top_tb run ``fabric_reset``.
              could take a toggle before the fabric    toggle copy; HRESETn is released
              side had copied the core's level.        synchronously, and the transfer
                                                       register keeps its data.
C5   serious  An AHB access in the first cycle after   fabric_rst_n is a synchronous reset of   cc_top_tb run ``fabric_reset`` (access
              HRESETn rose was lost in the             the fabric domain (AHB-Lite releases it  in the first cycle after release).
              synchroniser's reset.                    synchronously), so the first access is
                                                       served.
C6   serious  An old ACK's SACK ranges, relative to    An old ACK changes no state: its SACK    Model tests and cc_slice_tb run
              its own ACK number, marked lost segment  ranges, duplicate count and RTT sample   ``old_ack``.
              6 as received.                           are ignored.
C7   serious  ``upd0_ready``, 480 ps after the clock,  Two-entry output buffer per stream. The  cc_top_tb run ``egress_stall`` and the
              fanned out into the 192-bit output-data  merge writes only while the buffer held  bench rows for rate, latency and row 3.
              select and every queue pop. Sign-off of  fewer than two updates, and
              run top_route_6 missed setup by 18.4 ps  ``upd*_ready`` loads only the read
              into ``u_egress/out_data[185]``.         pointer, occupancy and valid flip-flops.
                                                       The lock of M5 covers both entries.
C8   serious  ``ack0_valid`` went through AND gates    ``ack*_valid`` loads one pin register    cc_top_tb runs (the ordering, credit
              into ``ready``, ``pin_valid`` and the    with no logic or reset ahead of it, as   and skid assertions of cc_ingress in
              age of port 1's pin entry. Sign-off of   ``ack*_desc`` does. The acceptance is    each) and the bench rows for rate,
              the final database of run eco3_trial_4   formed after the edge from that register latency and row 3.
              missed setup by 0.62 ps and hold by      and a copy of the ready shown; ready
              2.14 ps on ``u_ingress/ready[0]``: the   counts every cycle in which it is high
              logic left the path no window between    as an acceptance; port 0's pin entry is
              the port budget and the clock derates.   added to the age of port 1's after the
                                                       edge.
==== ======== ======================================== ======================================== ========================================

2 Checked and found to hold
===========================

The design review also recomputed the macro columns, the slice's port count
against its edge, the top outline and spine tracks, the south-edge pin count,
the SRAM read path, the time left to the first ingress flop, the ingress
credit loop and the split of the IR-drop limit, and found that they hold.

The cell estimates did not hold. The slice synthesised to 37,868 cells
against the 26,000 of the plan, so its logic region and outline grew by
22.8 um in width before RTL freeze (the specification, section 9.1).

The ready count of C8 was worked through for a skid of zero, one and two
entries with the source sending or not in each cycle, and for a reset: the skid
never holds more than two entries with the pin entry, and ready differs from
an exact count only in a cycle in which one entry waits and the source sends
nothing while ready is high.

The output buffer of C7 was worked through for a stall of one stream with both
entries full, both streams stalled, ``upd*_ready`` toggling every cycle, a core
reset with entries held, one slice's updates on both streams under case M5 of
the interfaces document, and credit return during a stall. None of these gave a
further finding.
