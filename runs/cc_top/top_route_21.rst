.. ============================================================================
.. top_route_21.rst
.. make signoff --release of ffc6b05 from a clean checkout, cut at the top's
.. sign-off
.. ============================================================================

============
top_route_21
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a new clean clone
of ffc6b05, started at 20:29 on 2026-12-29 with an empty ``build/``. The
commits after ab8a95d change documents only, so the flow, RTL, SDC and
sign-off configuration are those of ab8a95d. A CI trial (``.ci/run``, 4
jobs, 20:30 to 21:05) ran beside the slice's flow.

The run was cut at the end of the session, while the top's sign-off was
running (it started at 01:29 on 2026-12-30).

2 Slice
=======

The slice's flow (20:29 to 21:29) gave the figures of ``top_route_18``, and
its release sign-off beside the top flow (6 jobs, to 21:57): **SIGNOFF PASS
cc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults**, with setup +13.489 ps, hold +8.191 ps, 43.013 mW, 38,387
synthesised cells, 25,710 um2 of die, 295,390 um of wire.

3 Top stages
============

Stage times (s), at 8 threads: synthesis 86, floorplan 20, power grid 21,
placement 217, repair and detailed placement 1,467, tree 983, global
routing 136, detailed routing 2,958, ECO round 1 2,481, round 2 2,044,
round 3 1,919, rail-end stage 1,711, report 138. Every stage took 1.4 to 2
times as long as in ``top_route_19`` on the same inputs; this machine is
slower than that run's.

The stages' figures are those of ``top_route_19`` and ``top_route_20``:
routed before the ECO -35.8 ps (TNS -3,569.3 ps) at SS, round 1 -36.3 ps
(-53.3 ps), round 2 -6.3 ps (-277.6 ps), round 3 0.0 ps; the rail-end stage
moved ``clkbuf_6_52_0_core_clk_regs`` from x = 150.444 to 154.872 um and
changed 2 routed nets, as in ``top_route_20``. The final report: setup
0.0 ps at SS, hold +20.3 ps at SS and +9.6 ps at FF, 0 router markers, no
overflow, 53,601 top cells of 8,752.8 um2, 4.8% SLVT cells, 949,615 um of
wire.

4 Top sign-off and scan
=======================

The top's release sign-off (6 jobs) started at 01:29. By 02:12 these
checks had passed: ``size``, ``placement``, ``structure``, ``design``,
``grid``, ``crossings``, ``macros``, ``bench``, ``equiv``, ``parasitics``,
``electrical``, ``slack`` (30 of 30 items), ``corners``, ``coverage``,
``rtl``, ``power``, ``lvs``, ``routing``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``ir`` (VDD 1.85%, 12.9 mV; VSS 10 mV, as in
``top_route_20``) and ``gatesim`` (24 of 24). ``drc``, ``mutants``,
``levels``, ``goals`` and ``record`` were still running when the run was
cut, so the run gave no verdict. ``make scan`` beside it passed: SCAN PASS
on both levels, 16 chains and 71,806 flops in the top.

5 Not run
=========

The target checks, flat timing, the views and ``make integration-figures``
did not run.
