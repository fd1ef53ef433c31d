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

The top's sign-off was first started at 10:47 by hand in place of ``make
signoff``'s own step, with 12 jobs and ``--record``, beside ``make scan``,
and stopped unfinished at 10:56 to land that session's work, after 16
checks had passed, ``slack`` among them.

It was run again in the next session, on the same build folder and
databases: ``signoff run signoff/cc_top.toml -j 6 --record`` from 11:21 to
13:03, beside ``make scan``, then ``make targets-signoff`` and ``make
flat-timing``'s four sessions (``scripts/flat_timing.py run`` for func and
shift at SS and FF, two threads each). The clone's checkout (8bffab6) holds
the same sign-off configuration as 5b50207; its ``signoff/pending`` differs
only in the wording of the project's own ``flat_timing`` row. The verdict was **SIGNOFF PASS cc_top: 29 passed; not applicable:
lock, frozen, antenna, rebuilt, record** (``lock`` has no locked copy to
compare against outside the project's home, and ``record`` writes rather
than compares under ``--record``). The checks in the order printed::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  bench        16 of 16 items passed, 511 s
    PASS  parasitics   3 of 3 items passed, 535 s
    PASS  electrical   13 of 13 items passed, 575 s
    PASS  slack        30 of 30 items passed, 581 s
    PASS  corners      11 of 11 items passed, 584 s
    PASS  crossings    9 of 9 items passed, 588 s
    PASS  rtl          6 of 6 items passed, 628 s
    PASS  macros       7 of 7 items passed, 664 s
    PASS  coverage     3 of 3 items passed, 700 s
    PASS  power        4 of 4 items passed, 700 s
    PASS  lvs          7 of 7 items passed, 1152 s
    PASS  clocks       16 of 16 items passed, 1345 s
    PASS  exceptions   3 of 3 items passed, 1345 s
    PASS  constrained  19 of 19 items passed, 1345 s
    PASS  sdc          21 of 21 items passed, 1346 s
    PASS  routing      6 of 6 items passed, 1526 s
    PASS  ir           2 of 2 items passed, 1536 s
    PASS  gatesim      24 of 24 items passed, 1571 s
    PASS  mutants      2 of 2 items passed, 2937 s
    PASS  drc          3 of 3 items passed, 6015 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 159 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

``drc`` took 6,015 s at 6 jobs (555 of the die's 2,772 windows; 249,670
markers in the 16 rules that stock blocks break too, which it does not
judge). Sign-off's figures (``runs/signoff.csv``, written by this run):

=============================== ===================================================
Figure                          Value
=============================== ===================================================
Setup, every mode and corner    0.0 ps at func/SS (``u_slice0/scan_out[3]`` to
                                ``scan_lockup_0_1``), +21.3 ps on the output ports
Hold, every mode and corner     +7.9 ps at func/FF (``g_row[2].u_station/cfg_out[6]``
                                to ``u_slice4/cfg_mss[6]``), +11.1 ps at SS
Port skew of ``core_clk``       24.6 ps SS, 21.5 ps TT, 20.7 ps FF (limit 53.3)
IR drop VDD / VSS               1.844% / 1.388% (limit 2% each)
Power, TT workload              370.6 mW
Cell area, wire                 8,738.4 um2, 937,591 um
=============================== ===================================================

``make scan`` first failed in the clone: the Verilator build of the top
stopped on a missing ``Vcc_top_scan_tb.mk`` in an object folder left by
the first attempt's ``make scan``, which the landing had stopped during
Verilator's run. With that folder removed, ``make scan`` gave SCAN PASS on
both levels (the slice's 8 chains and 7,573 flops in Verilator and Icarus,
the top's 16 chains and 70,995 flops in Verilator). ``make scan`` now
clears its object folders before each build.

``make targets-signoff`` passed every target: slice clock spread 23.5 ps
(at most 30) with 887.6 ps of insertion at SS, top SLVT 3.64%, slice SLVT
0.56%, row channels 4.05 um, pin window 115.8 um, clock slew 205.3 ps top
and 127.7 ps slice (reported only).

Flat timing failed on hold alone: setup met in func at SS (0.0 ps on the
judged paths) and in shift, and hold met at SS (+11.14 ps), but at FF hold
read -4.50 ps (TNS -88.47 ps) in both modes, the worst into
``u_slice5/u_issue.port_desc[68]`` from ``g_row[2].u_station/
slice_ack_desc[228]``, next into ``u_slice4``. The top's sign-off, on the
slice's FF view, times the same path at +7.96 ps at
``u_slice5/ack_desc[68]``: flat reads it 12.5 ps worse, against the 4 to
6 ps seen before (``flow/top/settings.tcl`` kept 5 ps at the slice pins
for that, which 8bffab6 dropped from the tree stage and the ECO along with
the pin uncertainty that carried it). In the top's own timing at FF, 146
slice input pins have less than 18 ps of hold and 110 less than 16 ps.
The paths between top ports and top registers, reported apart, read -58.41
ps of setup at SS on ``u_ingress/pin_desc[58]`` flat, where the top's
sign-off reads them against its own registers (fa4884c). Each slice input
port has hundreds of ps of setup at SS in flat timing (``ack_desc`` 403.2
ps), so delay at the slice pins costs no setup.

5 Slice ports in flat timing
============================

Each slice port's worst flat slack and instance on this layout, beside
its budget and the rebudget (``scripts/flat_ports.py``, which ``make
flat-ports`` runs, on the flat results of
section 4; slacks in ps, hold at FF):

    .. Written by scripts/flat_ports.py from the flat results of top_route_13, make flat-timing on its sign-off.

    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============
    Port              Mode  Budget Rebudget flat Final flat Instance Top side Slice side Hold FF Hold instance
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============
    rst_n             func  496.2  504.5         531.2      u_slice3 254.0    251.0      48.2    u_slice4
    ack_valid         func  541.5  557.7         469.0      u_slice7 280.9    178.3      20.7    u_slice5
    ack_desc          func  541.5  440.5         403.2      u_slice7 167.2    187.7      -4.5    u_slice5
    ack_credit        func  710.4  207.3         419.8      u_slice7 269.4    144.4      61.8    u_slice0
    upd_valid         func  620.1  363.3         443.1      u_slice6 216.6    221.2      74.6    u_slice3
    upd_data          func  620.1  548.2         502.4      u_slice1 269.7    171.3      39.7    u_slice1
    upd_credit        func  618.6  451.2         456.3      u_slice7 253.8    202.5      16.1    u_slice0
    cfg_mss           func  508.6  554.6         573.2      u_slice0 292.9    280.3      6.0     u_slice4
    cfg_mss_recip     func  508.6  544.8         526.5      u_slice1 277.6    247.3      9.7     u_slice6
    cfg_mss_sq        func  508.6  545.7         560.0      u_slice0 306.6    246.1      10.7    u_slice6
    cfg_init_cwnd     func  508.6  491.1         540.8      u_slice0 292.0    226.3      17.7    u_slice6
    cfg_init_ssthresh func  508.6  505.0         556.9      u_slice0 315.5    222.3      6.9     u_slice4
    cfg_rto_init      func  508.6  540.0         563.0      u_slice0 311.6    248.5      15.6    u_slice4
    cfg_rto_min       func  508.6  559.8         597.2      u_slice0 324.7    265.6      14.0    u_slice6
    cfg_rto_max       func  508.6  543.5         599.5      u_slice0 325.0    263.7      6.4     u_slice6
    evt_ack           func  526.6  605.6         578.7      u_slice0 254.3    306.7      55.3    u_slice2
    evt_rxt           func  526.6  627.1         550.4      u_slice1 222.9    288.3      59.8    u_slice5
    evt_timeout       func  526.6  594.2         438.8      u_slice2 102.9    283.2      31.6    u_slice3
    scan_en           func  640.0  none          none       none     none     none       none    none
    test_mode         func  640.0  none          none       none     none     none       none    none
    scan_in           func  634.0  373.9         364.3      u_slice6 122.1    116.1      91.2    u_slice0
    scan_out          func  503.7  373.9         0.0        u_slice0 -335.1   196.0      146.0   u_slice5
    rst_n             shift 4962.9 9437.8        9464.5     u_slice3 4720.7   4717.6     48.2    u_slice4
    ack_valid         shift 5008.1 9491.0        9402.3     u_slice7 4747.5   4645.0     20.7    u_slice5
    ack_desc          shift 5008.1 9373.8        9336.5     u_slice7 4633.8   4654.4     -4.5    u_slice5
    ack_credit        shift 5177.0 9140.6        9353.2     u_slice7 4736.0   4611.1     61.8    u_slice0
    upd_valid         shift 5086.8 9296.6        9376.4     u_slice6 4683.3   4687.8     74.6    u_slice3
    upd_data          shift 5086.8 9481.5        9435.8     u_slice1 4736.4   4637.9     39.7    u_slice1
    upd_credit        shift 5085.2 9384.5        9389.6     u_slice7 4720.4   4669.3     16.1    u_slice0
    cfg_mss           shift 4975.2 9487.9        9506.5     u_slice0 4759.4   4747.1     6.0     u_slice4
    cfg_mss_recip     shift 4975.2 9478.1        9459.8     u_slice1 4744.2   4714.0     9.7     u_slice6
    cfg_mss_sq        shift 4975.2 9479.0        9493.3     u_slice0 4773.2   4712.9     10.7    u_slice6
    cfg_init_cwnd     shift 4975.2 9424.4        9474.1     u_slice0 4758.6   4693.0     17.7    u_slice6
    cfg_init_ssthresh shift 4975.2 9438.3        9490.2     u_slice0 4782.1   4689.0     6.9     u_slice4
    cfg_rto_init      shift 4975.2 9473.3        9496.3     u_slice0 4778.2   4715.2     15.6    u_slice4
    cfg_rto_min       shift 4975.2 9493.1        9530.5     u_slice0 4791.3   4732.4     14.0    u_slice6
    cfg_rto_max       shift 4975.2 9476.9        9532.9     u_slice0 4791.6   4730.5     6.4     u_slice6
    evt_ack           shift 4993.2 9539.0        9512.0     u_slice0 4720.9   4773.5     55.3    u_slice2
    evt_rxt           shift 4993.2 9560.5        9483.7     u_slice1 4689.5   4755.0     59.8    u_slice5
    evt_timeout       shift 4993.2 9527.5        9372.1     u_slice2 4569.5   4749.9     31.6    u_slice3
    scan_en           shift 6000.0 none          none       none     none     none       none    none
    test_mode         shift 6000.0 none          none       none     none     none       none    none
    scan_in           shift 7588.2 4059.8        3993.6     u_slice6 1948.6   2018.8     91.2    u_slice0
    scan_out          shift 4970.4 9307.2        4296.3     u_slice4 -394.7   4662.6     146.0   u_slice5
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============

6 Hold cells by what they feed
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
