.. ============================================================================
.. top_route_19.rst
.. make signoff --release of 35d63a8: the top laid out again with a fan-out
.. limit at stage 5, on the slice of top_route_18
.. ============================================================================

============
top_route_19
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in the clean clone
of run ``top_route_18`` (42351aa), fast-forwarded to c5b78d1 and started at
03:59 on 2026-12-29, then fast-forwarded to 35d63a8 at 04:01, while the
slice's sign-off was starting (the pending list that 35d63a8 removes had
no slice row). c5b78d1 sets a fan-out limit of 48 for
``repair_design`` at the top's stage 5 (``repair_max_fanout`` in
``flow/top/settings.tcl``); 35d63a8 removes ``tb/pending`` and adds run
records. The RTL, the SDC and the slice's flow are those of 42351aa, so the
slice's stamps matched and no slice stage reran: the slice is the one that
``top_route_18`` built from its clean clone. ``flow/top/settings.tcl`` is
an input of every top stage, so the whole top was built again, from
synthesis.

2 Slice
=======

The flow's figures are those of ``top_route_18`` (setup +13.5 ps at SS, hold
+28.7 ps at SS and +8.2 ps at FF, 48,311 cells, 0.9% SLVT cells). The
release sign-off beside the top flow (6 jobs, 03:59 to 04:13): **SIGNOFF
PASS cc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults**, with setup +13.49 ps and hold +8.19 ps.

3 Top stages
============

Stage times (s): synthesis 39, floorplan 14, power grid 16, placement 142,
repair and detailed placement 889, tree 518, global routing 98, detailed
routing 1,494, ECO round 1 1,237, round 2 1,170, round 3 1,329, report 109.
Global routing had no overflow, and every ECO route ended with 0 markers.

Setup at SS through the stages, beside ``top_route_18`` (ps, TNS in
brackets):

=========================== ================== ==================
Point                       top_route_18       top_route_19
=========================== ================== ==================
Placement, after repair     -39.8 (-1,145.0)   +39.6 (0.0)
After the tree              -72.1 (-3,111.2)   -11.1 (-190.3)
Global routing              -116.0 (-7,570.0)  -15.1 (-591.6)
Routed, before the ECO      -87.1 (-6,384.3)   -35.8 (-3,569.3)
ECO round 1, routed         -18.5 (-166.2)     -36.3 (-53.3)
ECO round 2, routed         -18.2 (-126.5)     -6.3 (-277.6)
Final report                -25.2 (-197.0)     0.0 (0.0)
=========================== ================== ==================

With the stream selects buffered as trees, the worst endpoints after the
tree and at global routing are the ingress pin registers
(``u_ingress/pin_desc``) and the north spine stage, the endpoints that the
ECO's rounds are written for. Round 3 took a hold buffer off 37 of the 302
endpoints inside its setup margin, all of them ``u_ingress/pin_desc``
registers, resized 625 cells and inserted 189 hold cells.

The final report (fresh SDC): setup 0.0 ps at SS (the lockup latches that
borrow time), hold +20.3 ps at SS and +9.6 ps at FF, 0 router markers,
53,601 top cells of 8,752.8 um2, 4.8% SLVT cells, 949,615 um of wire.

4 Sign-off
==========

The top's release sign-off (6 jobs, 05:58 to 07:19), beside the scan
simulation: **SIGNOFF FAIL cc_top: 29 passed; failed: ir; not applicable:
lock, frozen, antenna, rebuilt**. ``gatesim`` passed 24 of 24 on the final
netlist, and ``record`` passed on the figures in ``runs/signoff.csv``. The
failing check::

    FAIL  ir           1 of 2 items passed, 1510 s
            fail drop/VDD: 2.016 % (at most 2), 14.1 mV at clkbuf_6_53_0_core_clk_regs (150.876, 526.23)

The worst points of the VDD solve (``ir/VDD.voltage.csv``) are the two tree
buffers ``clkbuf_6_52_0_core_clk_regs`` and ``clkbuf_6_53_0_core_clk_regs``
placed at the same x in two rows at the west end of the spine's rows,
beside row 2, with the row-end cells next to them. Only five M1 points are
over 1.9%. The slices' supply pins read down to 0.68706 V (1.85%, ``u_slice4``),
so the die as a whole is close to the share, and the two buffers add about 1 mV at the
row end. Along that rail (y = 526.23 um) the solve reads 0.6930 V at x =
156.6 um and falls to 0.6859 V at the row end, x = 150.4 um, so the last
6 um of M1 rail carry the two buffers' current without a nearer via to the
straps. In ``top_route_17`` the worst VDD drop was 1.850%.

As a trial outside the flow, the two buffers were moved 11.61 um and
5.02 um east onto free fill sites of a copy of the final database (fill
cells under them removed, their wires left as routed, so the copy is not a
layout), and ``signoff run signoff/cc_top.toml --only ir`` passed on it::

    PASS  ir           2 of 2 items passed, 752 s
    drop/VDD: 1.0783 % (at most 2), 7.55 mV at core_clk_eco_delay_2_517716 (150.687, 269.19)
    drop/VSS: 1.2687 % (at most 2), 8.88 mV at clkbuf_leaf_120_core_clk_regs (149.742, 765.18)

That trial is void. Its copy held no sign-off run of the slice, so each
slice counted 0 W (``power/instances.tsv`` of the trial) and the solve's
total power was 27.5 mW against 372 mW in the run's own sign-off (``IR
report`` of ``ir/VDD.log`` in both); that is why its drops were lower
everywhere. A full sign-off would have failed ``levels`` there. What the
run's own solve does show is the stub: the rail runs 4.3 um past its first
via to the row end, and the two buffers draw about 0.06 mA along it
(42.6 uW in sign-off's power), which at 27.9 ohm per um of M1 and M2 rail
gives the 7 mV between the via and the row end. The fix is the rail-end
stage of the top flow (run record top_route_20). The figures:

============================= ==================================================
Figure                        Value
============================= ==================================================
Setup, every mode and corner  0.0 ps at func/SS (``u_slice0/scan_out[3]`` to
                              the lockup latch ``scan_lockup_0_1``), +111.3 ps
                              at func/FF
Hold, every mode and corner   +9.6 ps at FF, +20.3 ps at SS
Port skew of ``core_clk``     29.2 ps SS, 26.2 ps TT, 25.8 ps FF
IR drop VDD / VSS             2.016% (fail) / 1.433%
Power, TT workload            371.6 mW
DRC                           pass: 555 of 2,772 windows, 252,289 markers in
                              the 16 rules not judged
Bench                         1,846.1 M/s, 22 cycles, row 3 468.7 M/s
Mutants, all / control        93.3% / 100%
Coverage, lines / branches    99.9% / 98.6%
Cell area, wire               8,752.8 um2, 951,660 um
============================= ==================================================

5 Scan, targets and flat timing
===============================

``make scan`` beside the top's sign-off: SCAN PASS on both levels, 8 chains
and 7,674 flops in the slice and 16 chains and 71,806 flops in the top.
``make targets-signoff`` passed every target: slice clock spread 21.0 ps at
SS and 25.1 ps at FF with insertion 930.5 ps at SS, SLVT 0.88% (slice) and
4.81% (top), slice utilisation at the start 51.81%, row channels 4.05 um,
pin window 115.8 um. ``make flat-timing`` met every session (slice ports
judged, top-port paths reported apart):

=========== ============ ============ ===============================================
Session     Setup (ps)   Hold (ps)    Top-port paths, reported apart
=========== ============ ============ ===============================================
func SS     0.00         +5.73        setup -37.08 ps at ``u_ingress/pin_desc[240]``
func FF     +110.05      +6.30        setup +128.37 ps
shift SS    +4,102.93    +5.73
shift FF    +4,327.02    +6.30
=========== ============ ============ ===============================================

``make signoff`` ended at 07:42 with ``make signoff: failed: signoff-top``.
``make hold-loads`` on the final database: 7,275 hold cells (903 after
stage 5), of which 2,749 feed input-pin registers, 1,530 logic inputs,
1,328 scan inputs, 861 the row-station registers, 423 several loads and
320 the timestamp register.

6 Not checked
=============

The top's sign-off draws a share of the die's DRC windows, as every run
does. The AHB counter-read crossing is judged by sign-off's crossing check
with its reason; no simulation shows the metastable case.

7 Views
=======

``make views`` (08:25 to 08:30) wrote 19 views, 783,496,635 bytes
(``build/views/MANIFEST``). ``make views-check`` passed (``views-check:
every view is listed, matches its checksum and loads``), and ``make
views-check-bad`` failed the copy without ``cc_top_ss.spef`` as it must.
They are views of a top whose sign-off failed on its VDD drop (section 4).
