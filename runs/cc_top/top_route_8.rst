.. ============================================================================
.. top_route_8.rst
.. make signoff from a clean checkout of b0285b7
.. ============================================================================

===========
top_route_8
===========

1 Run
=====

The run is ``make signoff`` in a fresh clone of b0285b7 (8 threads,
``SIGNOFF_JOBS`` 4), started at 16:18:13. The flow is that of 737fba8 with
every ECO round routing the whole top again (94b6452), and b0285b7 runs the
slice's sign-off beside the top flow and the scan simulation beside the
top's sign-off. The ECO's round 3 with a route of its changed nets alone
(db8c657, run record eco3_trial_1) came after this commit and is not in
this run.

@STEPS@

2 Slice
=======

The slice flow took 36 minutes (16:18 to 16:54). Its ``final.def`` equals
that of the slice of ``top_route_6`` (a42dcce) line for line apart from the
date and comment lines, and its synthesis netlist and the databases up to
detailed placement are byte-equal. Its sign-off gave SIGNOFF PASS with 28
checks passed, setup +12.4 ps and hold +12.0 ps, 37,868 cells synthesised,
a die of 25,710 um2 against the goal of at most 25,711 um2, and 42.92 mW.

3 Top flow
==========

The stage times in seconds (each stage's own ``time``) were: synthesis
44.5, floorplan 9.9, power grid 18.2, placement 160.8, repair and detailed
placement 1,170.9, trees and repair 1,519.5, global routing 121.4, detailed
routing 1,874.7, ECO round 1 2,076.4, ECO round 2 1,898.5@ECO3TIME@.

Global routing had no overflow, at 14.88% of the resources and 1,043,813
um, with setup at -35.6 ps (TNS -1,280 ps) and hold at -8.8 ps. Repair and
detailed placement inserted 1,192 hold buffers and the tree stage 1,761
(RSZ-0032 lines), against 2,931 and 14,207 in ``top_route_6``. Detailed
routing went from 16,645 markers to 0 in 7 passes with no DRT-1231.

The following table gives the ECO's own figures on its extracted
parasitics (ps). Port registers are those on the ``core_clk`` ports, and
the spread columns give the largest distance from their mean.

====================== ============= =========== ========= ========== =========== ===========
Point                  Setup SS      Hold SS     Hold FF   Slice pins Port regs   Port regs
                       (TNS)                               SS spread  SS          FF
====================== ============= =========== ========= ========== =========== ===========
Routed, before the ECO -33.2 (-1230) -30.5       -31.1     61.9       62.4        48.2
After round 1          -49.0 (-238)  +18.9       -7.0      30.2       62.4        48.1
After round 2          -11.9 (-167)  +10.0       -1.8      29.5       63.3        48.7
@ECO3ROW@
====================== ============= =========== ========= ========== =========== ===========

Round 1 upsized 68 drivers over the slew margin, buffered 13 slow clock
pins and put 14 delay buffers ahead of seven slice clock pins, and its full
route went from 17,339 markers to 0. Round 2 upsized 8 drivers and added
188 cells, and its full route went from 16,986 markers to 0 in 5 passes.
@ECO3TEXT@

4 Causes of the remaining misses
================================

Setup. After round 1 the worst path ran from ``u_ingress/skid_rd[1]`` at
the foot to ``u_spine_north/q[375]`` beside row 2 (-49.0 ps). Its launch
clock arrives at 817.7 ps and its capture clock at 667.2 ps, and the data
crosses about 400 um through twelve wire buffers (about 520 ps) and a hold
delay cell of 103 ps from the tree stage::

    817.7   clock network delay (propagated)
    1132.6  ^ u_ingress/cell1607/Y (AOI21x1_ASAP7_75t_L)
    1235.9  ^ hold16835/Y (HB4xp67_ASAP7_75t_L)
    1767.0  ^ u_spine_north/q[375]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    667.2   clock network delay (propagated)
    -49.0   slack (VIOLATED)

The same path set the worst slack of ``top_route_7`` after its round 2
(``u_ingress/skid_count[2]`` to ``u_spine_north/q[436]``, -8.8 ps, capture
clock 120 ps ahead of launch), with the row 1 station's
``slice_ack_desc`` inputs behind it. The tree clocks the spine stage well
before the foot registers, and the one-cycle path from the ingress skid
to the north spine stage spends most of the period in wire. Neither
placement (the stage sits beside row 2) nor the tree's latency targets
take that path into account.

Port skew. The earliest and the latest port registers after round 2 are
all flops of the egress output buffer (``u_egress/out_entry``), from
758.9 to 844.9 ps at SS. Their entries sit behind clock gates, and the
tree leaves the gated branches up to 86 ps apart. The ECO leaves port
registers out of its clock delays, so nothing brings them back within 5%
of the period of their mean.

Hold at FF. The last misses of rounds 1 and 2 are the ingress pin
registers (``u_ingress/ready[0]`` at -7.0 ps after round 1), on budgeted
input pins, where the flow inserts buffers only and the reference
register's clock path gets no reconvergence credit.

@SIGNOFF@
