.. ============================================================================
.. top_route_13.rst
.. make signoff of 8bffab6 on the placement stage of top_route_12
.. ============================================================================

============
top_route_13
============

1 Run
=====

The run is ``make signoff SIGNOFF_JOBS=7`` of 8bffab6 in the clone and build
folder of ``top_route_12``. The slice stages are those of ``top_route_8``
and the top stages up to detailed placement those of ``top_route_12``
(32e27a0, whose inputs to them are equal in content at 8bffab6), so make
started the top at the tree stage, at 07:46. This is no clean-checkout run.

Against ``top_route_10`` (5a40383), 8bffab6 holds:

- ``ack*_valid`` in a pin register with no logic ahead (design review C8),
- an ECO that routes only each round's changed nets and retries every round
  after DRT-1231,
- a placement stage whose hold repair sets the clock pins of the input-pin
  registers and the slices to the clock's hold uncertainty and 5 ps more at
  the slices, with no setup uncertainty there (record top_route_11, section
  4).

2 Top stages
============

The flow's own figures are given in the following table (ps). The tree and
global-route rows are on placement and global-route estimates, and the
routed row on extracted parasitics.

=========================== ================ ================
Point                       top_route_8      top_route_13
=========================== ================ ================
Tree, after hold repair     -11.1 (-158)     -4.7 (-13)
Tree, hold                  -7.4             -2.1
Tree, hold cells            93 + 1,668       1,292 + 2,851
Global route, setup (TNS)   -35.6 (-1,280)   -18.7 (-560)
Global route, hold          -8.8             -12.2
Routed, setup (TNS)         -33.2 (-1,230)   -34.2 (-3,206)
Routed, hold at FF          -31.1            -26.9
Routed, slice pin spread SS 61.9             57.4
Routed, port skew SS / FF   66.4 / 57.5      58.3 / 52.2
=========================== ================ ================

The tree stage ended 6 ps better in setup than ``top_route_8`` with 2,382
more hold cells, most of them from the first pass of the repair, which
uses the delay cells (1,292 against 93). Routing took back what global
routing had gained.

3 ECO rounds
============

Each round's figures are given in the following table (ps, extracted
parasitics). The "before" rows are read at the start of each round's
session on the SDC read there, and so count the port delays from the
reference register picked on that round's input.

=============================== ================ ======== ================ ========== ==========
Point                           Setup SS (TNS)   Hold SS  Hold FF (TNS)    Slice pins Port skew
                                                                           SS spread  SS / FF
=============================== ================ ======== ================ ========== ==========
Before round 1 (routed)         -34.2 (-3,206)   -45.5    -26.9 (-835)     57.4       58.3 / 52.2
Round 1, repaired (estimates)   -0.1 (-0.1)      +13.8    +10.0            -          -
Round 1, after, own session     -44.2 (-12,240)  +9.1     -10.4 (-13.6)    25.5       37.1 / 32.4
Before round 2 (fresh SDC)      -4.6 (-97.6)     +9.1     -10.4 (-13.6)    25.5       37.1 / 32.4
Round 2, after, own session     -44.2 (-12,209)  -9.4     -11.3 (-11.3)    21.5       32.6 / 21.0
Before round 3 (fresh SDC)      -2.4 (-9.2)      -9.4     -11.3 (-11.3)    21.5       32.6 / 21.0
Round 3, repaired (estimates)   0.0 (0.0)        -        -                -          -
Round 3, after, own session     0.0 (0.0)        +11.1    +7.9 (0.0)       20.8       32.6 / 21.0
Final report (fresh SDC)        0.0 (0.0)        +11.1    +7.9 (0.0)       -          -
=============================== ================ ======== ================ ========== ==========

Round 1 moved six late port leaves, put 16 delay buffers ahead of slice
clock pins, upsized 71 drivers, buffered 11 slow clock pins and inserted
384 hold cells; ``delay_late_registers`` delayed none of the 304 registers
that missed setup, since each of them either sits on a port or has too
little room on its own paths out. Its after row and the before row of
round 2 time the same database and parasitics: the first against the
reference register picked before round 1 moved six leaves and the slice
clocks, the second against one picked afresh. The 40 ps between them,
nearly all on the input-pin registers, is the size of the reference
register's effect in a round's own figures.

Round 2 moved one late port leaf and inserted 52 hold cells; its after
row was read in its retry session, which read the SDC on the database
before routing, with no parasitics, and it is off by 40 ps in the same
way. Round 3 found nothing to move or delay (none of the 25 registers that
missed setup had room), repaired setup to 0.0 ps on its estimates and
inserted 89 hold cells.

The route of the changed nets alone stopped on DRT-1231 in rounds 1 and 2,
three times in all, each time on a kept flop of the egress
(``u_egress/g_queue[1].g_entry[2].data[70]`` D, ``u_egress/
out_entry[233]`` SI, ``u_egress/g_queue[2].g_entry[1].data[5]`` D), and
``eco_retry.sh`` routed it again around the named pin. Round 1 took 59
minutes with two retries (08:40 to 09:39) and round 2 47 minutes with one
(09:39 to 10:26), against 35 to 40 minutes for a
full route of the top in ``top_route_8``: every start of the router,
retries included, spends 10 to 15 minutes on its first pass over the whole
die. Trial ``incr1`` had no such stop, and one trial was too few to judge
the change by.

Round 3 routed its changed nets to 0 markers with no stop. The run's
final report (``reports/8_figures.json``), which reads the SDC afresh on
the final database and SPEF, gave setup 0.0 ps at SS (TNS 0.0 ps, the
worst on scan lockup latches), hold +11.1 ps at SS and +7.9 ps at FF (the
worst into ``u_slice4``), 0 router markers, 53,583 top cells of 8,738.4
um2, 936,003 um of wire and 3.6% SLVT cells. ``top_route_13.png`` is the
final layout (``runs/cc_top/layout.png`` of the clone). The top flow ended
at 10:45.

4 Sign-off
==========

The top's sign-off was started at 10:47 by hand in place of ``make
signoff``'s own step, with 12 jobs and ``--record`` (the cell count moved
the recorded figures), beside ``make scan``. It was stopped unfinished at
10:56 to land the session's work, so there is no verdict of the top and no
target check or flat timing on this layout. The checks that had finished
by then, in the order the run printed them::

    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  crossings    9 of 9 items passed, 181 s
    PASS  macros       7 of 7 items passed, 285 s
    PASS  rtl          6 of 6 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 293 s
    PASS  electrical   13 of 13 items passed, 293 s
    PASS  slack        30 of 30 items passed, 304 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 314 s

``slack`` passed, so setup and hold met sign-off in every mode and corner
on this layout. ``clocks`` (port skew), ``power``, ``ir``, ``drc``,
``lvs``, ``routing``, ``mutants``, ``sdc``, ``constrained``,
``exceptions``, ``goals`` and ``record`` had not finished.

5 Hold cells by what they feed
==============================

``make hold-loads`` (``scripts/hold_loads.tcl``, committed after this run)
counts the cells that the resizer names as hold cells (``holdN``) in each
top database and follows each through any further buffers or delay cells
to its first other load. It was run on the build folders of this run and
of ``top_route_8`` (``HOLD_BUILD`` set to each):

=================================== ============= ============= ============= =============
Load                                top_route_8   top_route_8   top_route_13  top_route_13
                                    tree stage    final         tree stage    final
=================================== ============= ============= ============= =============
Input-pin registers of u_ingress    2,751         2,761         2,883         2,883
Scan inputs                         1,113         1,513         1,204         1,543
Logic inputs                        940           1,346         1,128         1,412
Row station registers (three rows)  938           962           934           934
Nets with several loads             430           490           429           473
Registers of u_timestamp            321           321           320           320
Other registers, lockup latches     19            26            52            53
All                                 6,512         7,419         6,950         7,618
=================================== ============= ============= ============= =============

Detailed placement held 1,192 and 1,211 of them (810 and 825 into the
station registers, 318 and 320 into the input-pin registers), and the
routed database before the ECO held as many as the tree stage. The ECO
rounds added 907 in ``top_route_8`` and 668 here.

The counts in the tree stage's log (RSZ-0032: 93 and 1,668 in
``top_route_8``, 1,292 and 2,851 here, used in sections 2 and 3 and in
record top_route_8) are lower than the cells that the stage added (5,320
and 5,739): the log counts fewer than one line per cell where a chain of
several cells went in ahead of one pin. Counted as cells, this run's tree
stage added 8% more than ``top_route_8``'s, not 2.4 times as many. The
difference (132 more on the input-pin registers, 91 on scan inputs, 188 on
logic inputs) was not traced to a cause.

The goal of well under 2,000 hold cells is not met. Two thirds of the
cells sit where the constraints put a hold window on a path and not where
a clock branch arrives late: the input-pin registers, where the SDC's
input delays count from a reference register whose clock path gets no
reconvergence credit (record top_grt), and the scan inputs of flops one
hop apart in a chain.
