.. ============================================================================
.. top_route_24.rst
.. make signoff --release of 35289e2 from a clean checkout: ECO round 3
.. stopped on signal 11; round 3 of the current tree run alone on its
.. round-2 database
.. ============================================================================

============
top_route_24
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a new clean clone
of 35289e2, one invocation from an empty ``build/``, started at 04:31 on
2026-12-31, with 8 threads as the Makefile sets them. The current tree
differs from 35289e2 in ECO round 3's setup repair, which no longer removes
buffers (section 6), and in documents and run records.

2 Slice
=======

The slice's flow mirrored 13,058 of 39,218 cells in its tree stage (HPWL
237,999.2 to 234,293.1 um), as in ``top_route_22``. Its release sign-off
beside the top flow gave **SIGNOFF PASS cc_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults**, with setup
+8.552 ps, hold +4.084 ps, 43.025 mW, 38,387 synthesised cells, 25,710 um2
of die, 295,390 um of wire, a slice rate of 468.74 M/s, a port-to-port
latency of 16 cycles and a re-read of 12 cycles.

3 Top stages
============

Stage times (s), at 8 threads: synthesis 34, floorplan 10, power grid 13,
placement 92, repair and detailed placement 756, tree 497, global routing
95.

The tree stage mirrored 18,063 of 45,054 cells (HPWL 860,319.1 to
853,542.5 um). With each slice clock pin behind a buffer of its own the
pins stood 62.7 ps apart at SS and 43.0 ps at FF; the balance moved once
(1, 1, 0 and 2 buffers at ``u_slice0`` to ``u_slice3``) to 22.6 / 18.1 ps,
as predicted, and stopped. After setup and hold repair (setup -60.4 ps
after the tree, 0.0 ps after the setup repair, -5.95 ps after the hold
repair; worst hold over the corners -98.1 ps before the hold repair and
+0.07 ps after it) the second balance found no move
predicted to gain 1 ps, and the stage's guard read 22.6 ps at SS and
18.2 ps at FF (at most 25 ps). Global routing read -13.5 ps of setup
(TNS -345.0 ps) and a worst hold of -10.6 ps on its estimate.

Stage times (s) from there: detailed routing 1,545, ECO round 1 996 and
its three retries, round 2 997, round 3 104 until it stopped.

4 ECO rounds
============

On the routed parasitics the slice clock pins stood 75.3 ps apart at SS and
43.2 ps at FF (407.6 to 482.9 ps at SS). Each round's balance, on the
extracted parasitics with its new buffers timed without wire:

======= ========================= ============================== =========================
Round   Before (SS, FF)           Buffers added, u_slice0 to 7   After the round (SS, FF)
======= ========================= ============================== =========================
1       75.3, 43.2 ps             2 1 1 0 3 2 3 3                28.6, 18.6 ps (routed)
2       28.6, 18.6 ps             0 1 1 1 1 1 1 1                17.7, 19.0 ps (routed)
3       17.7, 19.0 ps             none (no move gains 1 ps)      (stopped before routing)
======= ========================= ============================== =========================

An ECO round takes back only its own buffers, so round 2 added one buffer
to seven pins where one fewer on ``u_slice0`` would have done the same,
and the earliest pin's arrival at SS rose from 481.9 to 510.4 ps.

Setup at SS on the extracted parasitics: -35.9 ps (TNS -3,277.8 ps) before
round 1 and -0.0 ps after its repair; -18.8 ps after its routing; -7.9 ps
before round 2 and -5.4 ps after its repair; -6.3 ps before round 3 (TNS
-96.7 ps). Hold before round 3: +21.2 ps at SS, +6.6 ps at FF.

Round 1's routing stopped on DRT-1231 at three egress flops in turn
(``u_egress/g_queue[1].g_entry[2].data[5]``, ``g_queue[3].g_entry[2].data[48]``,
``out_valid[1]``); its third retry routed with 0 markers.

Round 3 took one hold buffer off each of five setup endpoints of
``u_ingress/pin_desc`` and then stopped OpenROAD with signal 11 in the
first iteration of its setup repair, in ``rsz::Resizer::stitchTrees``
under ``UnbufferMove``. No ``final.odb`` was written, so the top's
sign-off, the top's scan run, the target checks (``FAIL input: missing
database``) and flat timing failed, and the command ended with ``make
signoff: failed: top signoff-top scan targets-signoff flat-timing``.

5 Tree repeats
==============

``make tree-repeat`` ran beside: ``make slice-cts-repeat`` and ``make
top-cts-repeat`` printed ``PASS databases equal``, and ``make
top-cts-repeat-bad`` failed the copy with one cell mirrored, as it must.

6 Round 3 without buffer removal
================================

Trial ``eco3_skip_1``: ECO round 3 of the current tree, whose setup repair
skips buffer removal (``-skip_buffer_removal``), run alone at 8 threads on
``7_eco_2.odb`` and ``7_eco_2.spef`` of this run, outside the flow's make
rules, on 2026-12-31 from 07:20. It took one hold buffer off 200 of the 288
setup endpoints inside the margin, repaired setup on the 88 violating
endpoints without stopping, and routed with 0 markers. After routing, on
its extracted parasitics: setup 0.0 ps at SS (TNS 0.0 ps), hold +21.1 ps
at SS and +9.5 ps at FF, slice clock pins 17.6 ps apart at SS and 19.0 ps
at FF (``eco 3 core_clk block pin spread``, at most 25 ps), port registers
within 25.7 ps at SS and 20.5 ps at FF of their mean.

The rail-end stage, run the same way on the trial's round-3 database from
07:40, moved 2 clock cells, changed 4 routed nets, left the worst stub at
4.86 mV and the slice clock pins 17.6 ps apart at SS and 18.8 ps at FF (at
most 25 ps). The report stage and sign-off were not run on it.
