.. ============================================================================
.. top_route_21.rst
.. make signoff --release of ffc6b05 from a clean checkout, in two
.. invocations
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

The first invocation was cut at the end of that session, while the top's
sign-off was running (it started at 01:29 on 2026-12-30). The same command
ran again in the same clone from 02:42 on 2026-12-30 (second invocation, on
the same machine). The flow's content stamps matched, so no flow stage ran
again (top ``final.odb`` sha256 4ba9e367..., slice ``final.odb``
9c285116..., unchanged); the slice's sign-off, the top's sign-off, scan, the
target checks and flat timing ran whole, and the command ended with ``make
signoff: every step passed`` at 07:26.

2 Slice
=======

The slice's flow (20:29 to 21:29) gave the figures of ``top_route_18``, and
its release sign-off beside the top flow (6 jobs, to 21:57): **SIGNOFF PASS
cc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults**, with setup +13.489 ps, hold +8.191 ps, 43.013 mW, 38,387
synthesised cells, 25,710 um2 of die, 295,390 um of wire. The second
invocation ran it again (02:45 to 03:06) with the same verdict and figures;
the top's ``levels`` check read that run.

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

In the first invocation the top's release sign-off (6 jobs, from 01:29) had
passed 24 checks by 02:12 when the run was cut, with ``drc``, ``mutants``,
``levels``, ``goals`` and ``record`` still running; it gave no verdict.

In the second invocation the top's release sign-off (6 jobs, 03:06 to
06:18): **SIGNOFF PASS cc_top: 30 passed; not applicable: lock, frozen,
antenna, rebuilt**. ``drc`` took 11,258 s of it. ``make scan`` beside it:
SCAN PASS on both levels, 8 chains and 7,674 flops in the slice, 16 chains
and 71,806 flops in the top. Every figure equals that of ``top_route_20``::

    drop/VDD: 1.8486 % (at most 2), 12.9 mV at u_slice4 (56.02, 491.957)
    drop/VSS: 1.4336 % (at most 2), 10 mV at clkbuf_leaf_120_core_clk_regs (149.742, 765.18)
    setup/func/SS 0 ns (at least 0), u_slice0/scan_out[3] to scan_lockup_0_1/D
    hold/func/FF 0.009601 ns (at least 0), u_ingress/g_skid[0].g_entry[1].data[84]$_DFF_P_/QN to g_row[0].u_station/slice_ack_desc[244]$_...
    port_skew/func/SS/core_clk 0.029188 ns (at most 0.053334)

============================= ==================================================
Figure                        Value
============================= ==================================================
Setup, every mode and corner  0.0 ps at func/SS (``u_slice0/scan_out[3]`` to
                              the lockup latch ``scan_lockup_0_1``), +24.7 ps
                              at TT, +111.3 ps at FF
Hold, every mode and corner   +9.6 ps at FF, +16.3 ps at TT, +20.3 ps at SS
Port skew of ``core_clk``     29.2 ps SS, 26.2 ps TT, 25.8 ps FF
IR drop VDD / VSS             1.849% / 1.434%
Power, TT workload            371.6 mW
DRC                           pass: 555 of 2,772 windows, 252,279 markers in
                              the 16 rules not judged
Bench                         1,846.1 M/s, 22 cycles, row 3 468.7 M/s
Cell area, wire               8,752.8 um2, 951,660 um
============================= ==================================================

5 Targets and flat timing
=========================

``make targets-signoff`` (06:18 to 06:52) passed every target with the
figures of ``top_route_20``: slice clock spread 21.0 ps at SS and 25.1 ps at
FF, insertion 930.5 ps at SS, SLVT 0.88% (slice) and 4.81% (top), slice
utilisation at the start 51.81%, row channels 4.05 um, pin window 115.8 um.
``make flat-timing`` (06:52 to 07:26) met every session with the figures
of ``top_route_20`` (slice ports judged, top-port paths reported apart):

=========== ============ ============ ===============================================
Session     Setup (ps)   Hold (ps)    Top-port paths, reported apart
=========== ============ ============ ===============================================
func SS     0.00         +5.72        setup -33.38 ps at ``u_ingress/pin_desc[240]``
func FF     +110.05      +6.30        setup +129.81 ps
shift SS    +4,106.63    +5.72
shift FF    +4,328.46    +6.30
=========== ============ ============ ===============================================

6 Views, figures and pictures
=============================

Beside the top's sign-off, after its parasitics were written, ``make
views`` (05:42 to 05:56) wrote 19 views, 783,493,602 bytes
(``build/views/MANIFEST``; 12 bytes more than ``top_route_20``'s, in the
date lines). ``make views-check`` passed and ``make views-check-bad``
failed the copy without ``cc_top_ss.spef``, as it must. ``make
integration-figures INTEGRATION_SLICE_RUN=top_route_21
INTEGRATION_TOP_RUN=top_route_21`` (05:43 to 05:55) gave every row of the
integration notes' clock tables as before, and traced 16 chains and 71,806
flops with no structural failure. ``make unit-cells`` and ``make
hold-loads`` (06:20) gave the figures of ``top_route_19``: 36,175
synthesised and 53,601 routed top cells, 7,275 hold cells in the final
database (903 after placement). ``make unit-pictures`` drew the slice
byte for byte as ``top_route_19`` and the top as
``top_route_21_units.png`` (the rail-end stage's moved buffer makes it
differ from ``top_route_19``'s picture).

7 Not checked
=============

The top's sign-off draws a share of the die's DRC windows, as every run
does. A CI trial (``.ci/run``, 4 jobs, empty HOME) ran beside the flat
timing on a clean clone of 5685c97 with this record's document changes
applied: 7 passed, 0 failed, 35m02s.
