.. ============================================================================
.. top_route_24.rst
.. make signoff --release of 35289e2 from a clean checkout
.. ============================================================================

============
top_route_24
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a new clean clone
of 35289e2, one invocation from an empty ``build/``, started at 04:31 on
2026-12-31, with 8 threads as the Makefile sets them. The commits after
35289e2 change documents and run records only, so the flow, RTL, SDC and
sign-off configuration are those of the current tree.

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

4 Still running
===============

When this record was last written the top was in detailed routing; its ECO
rounds, rail-end stage, report, sign-off, scan, tree repeats, target checks
and flat timing had not ended.
