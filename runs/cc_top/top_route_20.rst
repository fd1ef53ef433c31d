.. ============================================================================
.. top_route_20.rst
.. The rail-end stage on the round-3 database of top_route_19, and the top's
.. release sign-off again
.. ============================================================================

============
top_route_20
============

1 Run
=====

The clean clone of runs ``top_route_18`` and ``top_route_19`` was
fast-forwarded at 16:01 on 2026-12-29 to eb1d3f9, a commit that was
rebased before it landed as 09f1033, with the same tree (the commit before
it now lists the top's ``ir`` miss in ``tb/pending``, and 09f1033 removes
the row). 09f1033 adds the rail-end
stage (``flow/top/7_rail_ends.tcl``, flow/top README sections 4 and 10),
which reads the result of ECO round 3 and writes the final database, and
renames round 3's output to ``7_eco_3``. Round 3's outputs of
``top_route_19`` (``final.odb``, ``.def``, ``.v``, ``.spef``) were renamed to
``7_eco_3`` by hand, keeping their dates, so that make took them as round
3's; every stage before them is unchanged at 09f1033, and their stamps
matched. Then, at 8 threads:

- ``make top-eco`` (16:01 to 16:18): the rail-end stage alone, 993 s;
- ``make top`` (16:21 to 16:23): the report stage and the GDS;
- ``make signoff-top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` from 16:23,
  with ``make scan`` beside it;
- then ``make targets-signoff`` and ``make flat-timing``.

The slice is that of ``top_route_18`` and ``top_route_19``; its release
sign-off of 04:13 (SIGNOFF PASS, 28 passed) was kept, since no slice input
changed. ``make signoff`` was not used, because it runs the slice's sign-off
again beside a top flow that here takes two minutes, and the top's
``levels`` check reads that run.

2 Rail-end stage
================

The stage's estimate of the drop along each rail stub (flow/top README
section 10), on the round-3 database::

    rail ends: 4352 stubs, rail 27.9 ohm/um; the worst:
      y = 526.230 um west: 7.45 mV
      y = 358.290 um east: 5.08 mV
      y = 493.560 um east: 4.62 mV
    rail ends: stub 526230 west 150336 208170 at 7.45 mV: clkbuf_6_52_0_core_clk_regs, 3.88 mV
    rail ends: clkbuf_6_52_0_core_clk_regs (BUFx12_ASAP7_75t_L) from x = 150.444 to 154.872 um
    rail ends: worst stub after the moves 5.08 mV
    rail ends: 1 clock cells moved, 2 routed nets changed
    eco: detailed routing ended with 0 markers

Sign-off of ``top_route_19`` had read 7 mV between the via and the row end
of that stub, against the estimate's 7.45 mV. The stage's own report before
and after is the same: setup 0.0 ps at SS (the lockup latches), hold
+20.3 ps at SS and +9.6 ps at FF, slice clock pins 21.8 ps apart at SS and
24.7 ps at FF, port registers 28.4 ps apart at SS. The final report gives the
figures of ``top_route_19``: 53,601 cells, 8,752.8 um2, 949,615 um of wire.

Trials on the same round-3 database, outside the flow (``exp/rails``):

- ``rails_0``: every clock cell on a stub moved, 320 of them; legalisation
  left 92 on stubs and the stage stopped, as written.
- ``rails_a``: with the data's default activity in the estimate, the row-3 station's
  multiplexers read up to 17 mV at the spine's top row ends, where sign-off
  of ``top_route_19`` read about 2 mV of stub drop; the stage stopped with
  ``stub ... reads 3.05 mV without its clock cells, over 3.00``. The data is
  held still in the estimate since.
- ``rails_1``: a budget of 3 mV moved 17 cells, routed to 0 markers, and
  took the slice clock pin spread from 21.8 to 32.4 ps at SS (the
  specification's limit is 30 ps), since the delay chain ahead of the slice
  clock pins was among them; hold at FF went from +9.6 to +7.7 ps. The
  budget became 5.5 mV (flow/top README section 10).

After the run, the start of the ECO rounds and of the rail-end stage and
their net signatures moved into ``flow/top/eco_load.tcl``. Two trials on the
databases of this clone checked the move: round 3 with it on the round-2
database of ``top_route_19`` (8 threads, trial ``refac_r3``) wrote a
database, netlist and DEF (the date line aside) identical byte for byte to
those of ``top_route_19``'s round 3, and the rail-end stage with it on that
round-3 database (4 threads, trial ``refac_rails``) moved the same cell and
reported the same timing as this run.

3 Sign-off
==========

The top's release sign-off (6 jobs, 16:23 to 17:48), beside the scan
simulation: **SIGNOFF PASS cc_top: 30 passed; not applicable: lock, frozen,
antenna, rebuilt**. ``gatesim`` passed 24 of 24 on the final netlist, and
``levels`` passed on the slice's release run of 04:13. The ``ir`` check::

    PASS  ir           2 of 2 items passed, 1298 s
    drop/VDD: 1.8486 % (at most 2), 12.9 mV at u_slice4 (56.02, 491.957)
    drop/VSS: 1.4336 % (at most 2), 10 mV at clkbuf_leaf_120_core_clk_regs (149.742, 765.18)

In the VDD solve (``ir/VDD.voltage.csv``) the two buffers of
``top_route_19`` now read 0.689429 V (``clkbuf_6_53_0``, still at the row
end, 10.6 mV) and 0.692217 V (``clkbuf_6_52_0``, moved, 7.8 mV), against
0.685888 V for both before. The stage's estimate for the stub after the
move, 3.57 mV over the via's 7 mV, agrees with the 10.6 mV read. The total
power of the solve is 372 mW, as in ``top_route_19``. The five lowest VDD
points are now the slices' supply pins (``u_slice4``, ``u_slice2``,
``u_slice0``, ``u_slice6``) and ``delaybuf_6_core_clk`` at the east end of
the row at y = 358.29 um (0.689011 V, 1.57%), the stub that the stage
estimated at 5.08 mV.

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
                              the 16 rules not judged (4,978 s)
Bench                         1,846.1 M/s, 22 cycles, row 3 468.7 M/s
Mutants, all / control        93.3% / 100%
Coverage, lines / branches    99.9% / 98.6%
Cell area, wire               8,752.8 um2, 951,660 um
============================= ==================================================

4 Scan, targets and flat timing
===============================

``make scan`` beside the sign-off (16:23 to 16:35): SCAN PASS on both
levels, 8 chains and 7,674 flops in the slice, 16 chains and 71,806 flops in
the top.

``make targets-signoff`` (to 17:55) passed every target, with the figures
of ``top_route_19``: slice clock spread 21.0 ps at SS and 25.1 ps at FF,
insertion 930.5 ps at SS, SLVT 0.88% (slice) and 4.81% (top), slice
utilisation at the start 51.81%, row channels 4.05 um, pin window 115.8 um.
``make flat-timing`` (to 18:13) met every session (slice ports judged,
top-port paths reported apart):

=========== ============ ============ ===============================================
Session     Setup (ps)   Hold (ps)    Top-port paths, reported apart
=========== ============ ============ ===============================================
func SS     0.00         +5.72        setup -33.38 ps at ``u_ingress/pin_desc[240]``
func FF     +110.05      +6.30        setup +129.81 ps
shift SS    +4,106.63    +5.72
shift FF    +4,328.46    +6.30
=========== ============ ============ ===============================================

5 Views
=======

``make views`` (to 18:15) wrote the top's views again and kept the slice's:
19 views, 783,493,590 bytes (``build/views/MANIFEST``). ``make
views-check`` passed (``views-check: every view is listed, matches its
checksum and loads``), and ``make views-check-bad`` failed the copy without
``cc_top_ss.spef`` as it must.

6 Not checked
=============

``make hold-loads``, ``make unit-cells`` and the unit pictures were not run
again: the stage changed no cell, and its one move is not visible at their
scale. The layout picture of the report stage came out byte for byte as
that of ``top_route_19``. The top's sign-off draws a share of the die's DRC
windows, as every run does.
