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

The run ended at 22:37:19 after 379m06s with its own last line::

    make signoff: failed: signoff-top targets-signoff flat-timing

The steps are given in the following table, with the times read off their
outputs.

================= =================================================== ==============
Step              Result                                              Time
================= =================================================== ==============
slice             slice flow to GDS, views                            16:18 to 16:54
signoff-slice     SIGNOFF PASS, 28 passed (beside the top flow)       16:54 to 17:15
top               top flow to GDS                                     16:54 to 19:58
signoff-top       SIGNOFF FAIL, 26 passed (section 6)                 19:58 to 22:15
scan              SCAN PASS on both levels (beside the top's          from 19:58
                  sign-off)
targets-signoff   failed on the slice clock spread (section 7)        22:15 to 22:20
flat-timing       failed: setup -28.85 ps at SS, hold -0.23 ps at FF  22:20 to 22:37
================= =================================================== ==============

Beside the run, ``signoff run signoff/cc_slice.toml --release`` was run on
the same slice in the same clone (19:32 to 19:53) and gave SIGNOFF PASS with
28 checks passed. The hand-off views (``make views`` and ``make
views-check``, 20:03 to 20:10) were built from this run's databases and
sign-off parasitics: 19 views, 773,265,950 bytes, and the check passed.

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
routing 1,874.7, ECO round 1 2,076.4, ECO round 2 1,898.5 and ECO round 3 2,021.3 (the final database at 19:54, the GDS at 19:58).

Global routing had no overflow, at 14.88% of the resources and 1,043,813
um, with setup at -35.6 ps (TNS -1,280 ps) and hold at -8.8 ps. Repair and
detailed placement inserted 1,192 hold buffers and the tree stage 1,761
(RSZ-0032 lines, which count fewer than the cells added: 5,320 by
``make hold-loads``, record top_route_13, section 6), against 2,931 and
14,207 in ``top_route_6``. Detailed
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
After round 3          -15.2 (-61)   +17.1       +2.0      30.5       64.3        49.7
====================== ============= =========== ========= ========== =========== ===========

Round 1 upsized 68 drivers over the slew margin, buffered 13 slow clock
pins and put 14 delay buffers ahead of seven slice clock pins, and its full
route went from 17,339 markers to 0. Round 2 upsized 8 drivers and added
188 cells, and its full route went from 16,986 markers to 0 in 5 passes.
Round 3 found 105 hold endpoints inside the margin and mended none of them,
because none had 40 ps of setup to spare, and added 56 cells. Its full
route went from 17,651 markers to 0 in 7 passes. The report stage read the
final top at -15.2 ps of setup (TNS -66.7 ps) and -0.2 ps of hold at FF on
its own extraction.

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
758.9 to 844.9 ps at SS. This record first said that they sit behind clock
gates; they do not. The latest of them hang on five leaf buffers that the
tree fed from a branch far off, while leaves 1 to 3 um away drove their
registers at 790 ps (record ``cc_top/eco3_trial_3.rst``, section 2). The
ECO leaves port registers out of its clock delays, so nothing brings them
back within 5% of the period of the mean clock arrival, which sign-off
takes over every register (777.7 ps at SS).

Hold at FF. The last misses of rounds 1 and 2 are the ingress pin
registers (``u_ingress/ready[0]`` at -7.0 ps after round 1), on budgeted
input pins, where the flow inserts buffers only and the reference
register's clock path gets no reconvergence credit.


5 Repeatability
===============

The top stages were built a second time in another clone of b0285b7, at 8
threads, from the synthesis and floorplan of this run. The power grid
stage, run three times from this run's floorplan, and the placement stage
gave byte-equal databases. From detailed placement on the databases differ
in 64 bytes: records of one table stand in another order, which no DEF
shows. The DEF of detailed placement, tree and global routing, the guides of
all 52,826 routed nets, the order of the instances and the order of each
net's pins are equal (DEF written from each database and compared without
its date lines, and a dump of the lists by an OpenROAD script).
Detailed routing of the second build (``7_route``, 8 threads) went through
the same passes (16,645, 2,654, 1,889, 46, 7, 7 and 0 markers), and its
DEF, wires included, equals this run's. Its database differs in 66 bytes,
the same kind of reordered records. The ECO rounds, the report and the GDS
were not built a second time.

The databases of ``top_route_7`` (built by hand from the same stage inputs
but for a setting that only the ECO reads) part from this run at the
floorplan. Their floorplan database differs in 10 bytes with an equal DEF,
and the power grid then puts eight M6 strap segments and their vias beside
the east slices of rows 1 and 3 one track (64 nm) away. This run's
floorplan rebuilt twice gave its own database each time, so the cause lies
in how ``top_route_7``'s database was made, which was not traced further.

The slice repeats: its DEF equals that of the slice of ``top_route_6``
(a42dcce) apart from date lines.

6 Sign-off
==========

The top's sign-off ran from 19:58 to about 22:15 and gave::

    SIGNOFF FAIL cc_top (not signed off): 26 passed; failed: electrical, record; open: slack, clocks

``electrical`` failed only on its pending row, which ``top_route_6`` had
left and under which nothing failed any more (no pin over the slew limit),
and ``record`` on two figures recorded for ``top_route_6``::

    FAIL  electrical   13 of 14 items passed, 612 s
            fail pending/*: nothing fails under the pending row cc_top:electrical: remove the row
    OPEN  slack        29 of 30 items passed, 614 s
            fail setup/func/SS: -0.015247 ns (at least 0), u_ingress/skid_count[2]$_SDFF_PN0_/QN to
            u_spine_north/q[436]$_DFF_P_/D; 15 of 23481 endpoints miss, by 0.06135 ns in all
    OPEN  clocks       13 of 16 items passed, 1357 s
            fail port_skew/func/SS/core_clk: 0.067857 ns (at most 0.053334),
            u_egress/out_entry[25]$_DFFE_PP_/CLK at 0.8456, mean 0.7777; 38 of 748 port registers over
            fail port_skew/func/TT/core_clk: 0.061956 ns (at most 0.053334), 25 of 748 over
            fail port_skew/func/FF/core_clk: 0.058505 ns (at most 0.053334), 14 of 748 over
    PASS  drc          3 of 3 items passed, 7975 s
            note: the deck ran on 555 of the die's 2772 windows; --seed draws others
            note: 250121 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 8725.5, recorded as 9152.1 (within 183)
            fail timed_endpoints: 47454, recorded as 46470 (within 929)

IR drop read 1.845% on VDD and 1.501% on VSS (at most 2% each), and power
370.89 mW at TT.

Hold met in every mode and corner (+0.03 ps at the worst, the figure that
``--record`` wrote), as did every slew, capacitance, LVS, IR-drop, power,
gate-level simulation, coverage and mutant item. The pending list now holds
this run's rows, and the ``electrical`` row is gone. The cc_top rows of
``runs/signoff.csv`` were renewed from this layout with ``signoff run
signoff/cc_top.toml --only size,bench,slack,power,routing,exceptions,sdc,record
--record`` in a clone whose ``build/`` pointed at this run's (power 370.89
mW, setup -15.2 ps, hold +0.03 ps, 36,253 cells synthesised, 942,177 um of
wire).

The pending row of ``electrical`` is removed. The two figures of
``record`` were renewed with a second ``--record`` run of the checks that
make them (``--only placement,constrained,record``). The whole top sign-off
has not been run again on the renewed files, so the verdict SIGNOFF OPEN
that they should give is not measured.

7 Target checks, scan and flat timing
=====================================

The target checks and flat timing also ran by hand in the same clone while the top's sign-off ran, once its parasitics were
written (``make targets-signoff`` with ``-k``, and ``make flat-timing`` into
a folder of its own), with the same results as the steps of ``make
signoff`` (section 1). Every target check passed except the spread of the slice
clock pins::

    FAIL slice clock spread 30.2 ps is above 30.0 ps
    FIGURE cc_top_slice_clock_insertion_ps 881.3
    FIGURE cc_slice_clock_slew_ps 127.7
    FIGURE cc_top_clock_slew_ps 252.1
    FIGURE cc_top_slvt_pct 2.44
    FIGURE cc_top_pin_window_um 115.824

The scan shift simulation passed on the slice (8 chains, 7,573 flops, in
Verilator and Icarus) and on the top (16 chains, 70,993 flops, 60 lockup
latches, 10,804 shift cycles, in Verilator).

Flat timing read the following (ps)::

    func SS:  setup WNS -28.85, TNS -4878.56   hold WNS 17.08
    func FF:  setup WNS 102.62                 hold WNS -0.23
    shift SS: setup WNS 4047.88                hold WNS 17.08
    shift FF: setup WNS 4320.44                hold WNS -0.23

The worst setup path is the input ``ack0_valid`` into ``u_ingress/ready[0]``.
Flat timing counts the input delay from the mean clock arrival of every
register, the slices' included (854.5 ps), where the top alone counts it
from its own registers (777.7 ps), so the input paths read about 77 ps
worse. The hold miss is a path from the top into the pin register
``u_slice5/u_issue.port_desc[80]``.

8 Slice ports on the final layouts
==================================

The following table gives each slice port's worst flat setup slack at SS
and hold slack at FF on the final layouts of this run, with the instance
that set it, beside the budget and the flat slack of the one rebudget
(``make flat-ports``, ps). The top and slice sides split the flat setup
slack at the pin against the budget. ``scan_out`` now ends on the lockup
latches that follow the slice chains, which borrow time, so its setup slack
reads 0.0 ps and its split has no meaning. The slice is not rebudgeted
again.

.. Written by scripts/flat_ports.py from the flat results of make flat-timing on the final layouts of run top_route_8.

================= ===== ====== ============= ========== ======== ======== ========== ======= =============
Port              Mode  Budget Rebudget flat Final flat Instance Top side Slice side Hold FF Hold instance
================= ===== ====== ============= ========== ======== ======== ========== ======= =============
rst_n             func  496.2  504.5         482.9      u_slice3 206.4    248.2      49.6    u_slice4
ack_valid         func  541.5  557.7         403.4      u_slice7 234.2    169.2      35.3    u_slice5
ack_desc          func  541.5  440.5         335.0      u_slice7 101.6    188.5      -0.2    u_slice5
ack_credit        func  710.4  207.3         439.8      u_slice4 292.3    147.0      48.3    u_slice1
upd_valid         func  620.1  363.3         292.0      u_slice6 51.9     238.6      38.4    u_slice3
upd_data          func  620.1  548.2         535.2      u_slice6 278.1    189.9      14.9    u_slice0
upd_credit        func  618.6  451.2         426.1      u_slice6 230.1    196.0      23.1    u_slice0
cfg_mss           func  508.6  554.6         551.7      u_slice1 252.6    285.3      5.3     u_slice6
cfg_mss_recip     func  508.6  544.8         520.1      u_slice1 249.7    258.7      21.7    u_slice4
cfg_mss_sq        func  508.6  545.7         492.6      u_slice1 241.9    248.3      24.3    u_slice6
cfg_init_cwnd     func  508.6  491.1         494.7      u_slice1 255.0    227.3      21.9    u_slice6
cfg_init_ssthresh func  508.6  505.0         495.0      u_slice1 259.4    224.4      14.2    u_slice4
cfg_rto_init      func  508.6  540.0         484.7      u_slice1 235.2    249.0      25.2    u_slice4
cfg_rto_min       func  508.6  559.8         532.4      u_slice1 253.5    268.1      25.8    u_slice6
cfg_rto_max       func  508.6  543.5         542.4      u_slice1 266.1    263.1      26.7    u_slice4
evt_ack           func  526.6  605.6         577.7      u_slice1 257.4    306.1      43.4    u_slice5
evt_rxt           func  526.6  627.1         572.1      u_slice7 248.6    315.9      29.5    u_slice2
evt_timeout       func  526.6  594.2         561.6      u_slice6 240.0    309.8      38.7    u_slice5
scan_en           func  640.0  none          none       none     none     none       none    none
test_mode         func  640.0  none          none       none     none     none       none    none
scan_in           func  634.0  373.9         355.9      u_slice3 130.2    100.0      94.5    u_slice0
scan_out          func  503.7  373.9         0.0        u_slice0 -336.1   197.1      148.0   u_slice3
rst_n             shift 4962.9 9437.8        9416.3     u_slice3 4673.1   4714.8     49.6    u_slice4
ack_valid         shift 5008.1 9491.0        9336.8     u_slice7 4700.8   4636.0     35.3    u_slice5
ack_desc          shift 5008.1 9373.8        9268.3     u_slice7 4568.2   4655.2     -0.2    u_slice5
ack_credit        shift 5177.0 9140.6        9373.2     u_slice4 4758.9   4613.7     48.3    u_slice1
upd_valid         shift 5086.8 9296.6        9225.3     u_slice6 4518.6   4705.3     38.4    u_slice3
upd_data          shift 5086.8 9481.5        9468.6     u_slice6 4744.8   4656.5     14.9    u_slice0
upd_credit        shift 5085.2 9384.5        9359.5     u_slice6 4696.7   4662.7     23.1    u_slice0
cfg_mss           shift 4975.2 9487.9        9485.0     u_slice1 4719.2   4752.0     5.3     u_slice6
cfg_mss_recip     shift 4975.2 9478.1        9453.4     u_slice1 4716.3   4725.4     21.7    u_slice4
cfg_mss_sq        shift 4975.2 9479.0        9425.9     u_slice1 4708.5   4715.0     24.3    u_slice6
cfg_init_cwnd     shift 4975.2 9424.4        9428.0     u_slice1 4721.6   4694.0     21.9    u_slice6
cfg_init_ssthresh shift 4975.2 9438.3        9428.3     u_slice1 4726.0   4691.1     14.2    u_slice4
cfg_rto_init      shift 4975.2 9473.3        9418.0     u_slice1 4701.8   4715.8     25.2    u_slice4
cfg_rto_min       shift 4975.2 9493.1        9465.7     u_slice1 4720.1   4734.8     25.8    u_slice6
cfg_rto_max       shift 4975.2 9476.9        9475.7     u_slice1 4732.7   4729.9     26.7    u_slice4
evt_ack           shift 4993.2 9539.0        9511.0     u_slice1 4724.0   4772.9     43.4    u_slice5
evt_rxt           shift 4993.2 9560.5        9505.4     u_slice7 4715.2   4782.7     29.5    u_slice2
evt_timeout       shift 4993.2 9527.5        9495.0     u_slice6 4706.6   4776.5     38.7    u_slice5
scan_en           shift 6000.0 none          none       none     none     none       none    none
test_mode         shift 6000.0 none          none       none     none     none       none    none
scan_in           shift 7588.2 4059.8        4047.9     u_slice6 2001.4   2034.1     94.5    u_slice0
scan_out          shift 4970.4 9307.2        4325.8     u_slice4 -369.4   4663.7     148.0   u_slice3
================= ===== ====== ============= ========== ======== ======== ========== ======= =============

9 Not run or not checked
========================

The ECO's round 3 with a route of the changed nets alone (db8c657) came
after this run. ``signoff run --release`` was run on the slice only. The
top's release run was not started, because its sign-off has open items and a
release run allows none.
The second build stopped after detailed routing, and the 64 to 66 bytes
that its databases differ in were not traced to the table that holds them.
