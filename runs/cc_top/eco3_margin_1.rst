.. ============================================================================
.. eco3_margin_1.rst
.. Round 3 of the ECO again on top_route_13, with hold margin at the slices
.. ============================================================================

=============
eco3_margin_1
=============

1 Run
=====

Flat timing of ``top_route_13``'s final database missed hold by 4.50 ps at
FF into ``u_slice5``, a path that the top's own sign-off read at +7.96 ps
on the slice's FF view (record top_route_13, section 4). 72ab499 gives the
slice clock pins 10 ps more hold uncertainty in every hold repair of the
tree stage and the ECO, with the SDC's setup uncertainty kept on them.

This trial ran round 3 of the ECO with the top flow of 72ab499 (its four
changed files copied into a clone of ada3978) on the round-2 database of
``top_route_13`` (``7_eco_2.odb`` and its SPEF, slice of ``top_route_8``),
by hand with the commands of ``make``: ``7_eco.tcl`` at 8 threads
(ECO_ROUND 3), ``8_report.tcl``, the GDS stream and its check, then
``signoff run signoff/cc_top.toml -j 7``, flat timing (four sessions,
two threads each), ``make targets-signoff`` and ``make scan``. It is no
clean-checkout run, and rounds 1 and 2 ran without the margin.

2 Round 3
=========

The round's session read setup -2.4 ps (TNS -9.2 ps) at SS and hold -11.3
ps at FF before its edits, as in ``top_route_13``. Its hold repair reported
8 slice clock pins at 18.0 ps of hold uncertainty and 32.0 ps of setup,
and inserted 236 hold cells (89 in ``top_route_13``'s round 3); nothing
else changed: no late leaf moved, no register delayed, 6 delay buffers at
slice clock pins. It routed 263 changed nets (and the 277 scan-enable nets)
from 3,593 markers to 0 in 6 passes with no DRT-1231, 13:20 to 13:46. The
final report (fresh SDC): setup 0.0 ps at SS, hold +11.2 ps at SS and
+10.0 ps at FF, 53,730 top cells, 8,753.4 um2. ``make hold-loads``: 7,765
hold cells (``top_route_13``: 7,618). ``eco3_margin_1.png`` is the final
layout.

3 Sign-off
==========

``signoff run signoff/cc_top.toml -j 7``, 13:50 to 15:15: **SIGNOFF PASS
cc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt** (the
``record`` check compared the run's figures with ``runs/signoff.csv`` as
``top_route_13`` wrote it, and passed). The checks in the order printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  grid         7 of 7 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  bench        16 of 16 items passed, 623 s
    PASS  parasitics   3 of 3 items passed, 645 s
    PASS  electrical   13 of 13 items passed, 663 s
    PASS  slack        30 of 30 items passed, 669 s
    PASS  corners      11 of 11 items passed, 670 s
    PASS  crossings    9 of 9 items passed, 690 s
    PASS  coverage     3 of 3 items passed, 772 s
    PASS  rtl          6 of 6 items passed, 919 s
    PASS  macros       7 of 7 items passed, 923 s
    PASS  power        4 of 4 items passed, 1025 s
    PASS  gatesim      24 of 24 items passed, 1223 s
    PASS  lvs          7 of 7 items passed, 1309 s
    PASS  routing      6 of 6 items passed, 1506 s
    PASS  clocks       16 of 16 items passed, 1518 s
    PASS  exceptions   3 of 3 items passed, 1518 s
    PASS  constrained  19 of 19 items passed, 1518 s
    PASS  sdc          21 of 21 items passed, 1519 s
    PASS  ir           2 of 2 items passed, 1663 s
    PASS  mutants      2 of 2 items passed, 2760 s
    PASS  drc          3 of 3 items passed, 5007 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 116 s
    PASS  record       18 of 18 items passed, 0 s

============================= ==================================================
Figure                        Value
============================= ==================================================
Setup, every mode and corner  0.0 ps at func/SS (``u_slice0/scan_out[3]`` to
                              ``scan_lockup_0_1``), +21.3 ps on output ports
Hold, every mode and corner   +10.0 ps at FF (``u_spine_south/q[301]`` to
                              ``q[305]`` SI), +11.2 ps at SS
Port skew of ``core_clk``     24.6 ps SS, 21.5 ps TT, 20.7 ps FF
IR drop VDD / VSS             1.844% / 1.388%
Power, TT workload            370.6 mW
DRC                           pass: 555 of 2,772 windows, 249,701 markers in
                              the 16 rules not judged
Cell area, wire               8,753.4 um2, 937,660 um
============================= ==================================================

4 Flat timing
=============

``scripts/flat_timing.py run`` for each mode and corner on this sign-off's
netlist and parasitics and the slice sign-off of ``top_route_13``'s build
folder, every session with exit status 0:

=========== ============ ============ ===============================================
Session     Setup (ps)   Hold (ps)    Top-port paths, reported apart
=========== ============ ============ ===============================================
func SS     0.00         +11.17       setup -56.02 ps at ``u_ingress/pin_desc[47]``
func FF     +87.02       +6.13        setup +117.27 ps
shift SS    +3,995.89    +11.17       setup +4,204.55 ps
shift FF    +4,273.77    +6.13        setup +4,403.14 ps
=========== ============ ============ ===============================================

Flat FF hold into the slices went from -4.50 ps (``top_route_13``) to
+6.13 ps. The top-port paths are reported apart and not judged (fa4884c):
flat timing counts their input delays from the mean clock arrival of every
register, the slices' included, where the top's sign-off counts them from
its own registers and passes them.

Each slice port's worst flat slack and instance, beside its budget and the
rebudget (``scripts/flat_ports.py``, which ``make flat-ports`` runs, on
these flat results; slacks in ps, hold at FF):

    .. Written by scripts/flat_ports.py from the flat results of eco3_margin_1, make flat-timing on its sign-off.

    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============
    Port              Mode  Budget Rebudget flat Final flat Instance Top side Slice side Hold FF Hold instance
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============
    rst_n             func  496.2  504.5         531.1      u_slice3 254.0    251.0      48.2    u_slice4
    ack_valid         func  541.5  557.7         469.0      u_slice7 280.8    178.3      20.6    u_slice5
    ack_desc          func  541.5  440.5         403.2      u_slice7 167.2    187.7      6.1     u_slice5
    ack_credit        func  710.4  207.3         420.0      u_slice7 269.5    144.4      61.4    u_slice0
    upd_valid         func  620.1  363.3         443.1      u_slice6 216.6    221.2      74.6    u_slice3
    upd_data          func  620.1  548.2         502.4      u_slice1 269.5    171.3      39.7    u_slice1
    upd_credit        func  618.6  451.2         456.3      u_slice7 253.8    202.5      16.7    u_slice0
    cfg_mss           func  508.6  554.6         572.8      u_slice0 292.4    280.4      15.6    u_slice0
    cfg_mss_recip     func  508.6  544.8         526.4      u_slice1 277.5    247.3      13.5    u_slice6
    cfg_mss_sq        func  508.6  545.7         559.5      u_slice0 306.2    246.1      12.8    u_slice6
    cfg_init_cwnd     func  508.6  491.1         540.4      u_slice0 291.6    226.2      17.7    u_slice6
    cfg_init_ssthresh func  508.6  505.0         556.5      u_slice0 315.1    222.3      14.7    u_slice6
    cfg_rto_init      func  508.6  540.0         562.6      u_slice0 311.6    248.5      15.6    u_slice4
    cfg_rto_min       func  508.6  559.8         596.8      u_slice0 324.2    265.6      14.0    u_slice6
    cfg_rto_max       func  508.6  543.5         599.1      u_slice0 325.0    263.7      17.7    u_slice6
    evt_ack           func  526.6  605.6         579.1      u_slice0 254.2    306.7      55.1    u_slice2
    evt_rxt           func  526.6  627.1         550.4      u_slice1 222.9    288.3      59.8    u_slice5
    evt_timeout       func  526.6  594.2         438.9      u_slice2 103.1    283.2      31.6    u_slice3
    scan_en           func  640.0  none          none       none     none     none       none    none
    test_mode         func  640.0  none          none       none     none     none       none    none
    scan_in           func  634.0  373.9         364.3      u_slice6 122.1    116.1      91.8    u_slice0
    scan_out          func  503.7  373.9         0.0        u_slice0 -335.1   196.0      146.0   u_slice5
    rst_n             shift 4962.9 9437.8        9464.5     u_slice3 4720.7   4717.6     48.2    u_slice4
    ack_valid         shift 5008.1 9491.0        9402.3     u_slice7 4747.4   4645.0     20.6    u_slice5
    ack_desc          shift 5008.1 9373.8        9336.5     u_slice7 4633.8   4654.4     6.1     u_slice5
    ack_credit        shift 5177.0 9140.6        9353.3     u_slice7 4736.1   4611.1     61.4    u_slice0
    upd_valid         shift 5086.8 9296.6        9376.4     u_slice6 4683.3   4687.8     74.6    u_slice3
    upd_data          shift 5086.8 9481.5        9435.8     u_slice1 4736.3   4637.9     39.7    u_slice1
    upd_credit        shift 5085.2 9384.5        9389.6     u_slice7 4720.4   4669.3     16.7    u_slice0
    cfg_mss           shift 4975.2 9487.9        9506.1     u_slice0 4759.0   4747.1     15.6    u_slice0
    cfg_mss_recip     shift 4975.2 9478.1        9459.7     u_slice1 4744.1   4714.0     13.5    u_slice6
    cfg_mss_sq        shift 4975.2 9479.0        9492.9     u_slice0 4772.8   4712.9     12.8    u_slice6
    cfg_init_cwnd     shift 4975.2 9424.4        9473.7     u_slice0 4758.2   4692.9     17.7    u_slice6
    cfg_init_ssthresh shift 4975.2 9438.3        9489.8     u_slice0 4781.7   4689.0     14.7    u_slice6
    cfg_rto_init      shift 4975.2 9473.3        9495.9     u_slice0 4778.2   4715.2     15.6    u_slice4
    cfg_rto_min       shift 4975.2 9493.1        9530.1     u_slice0 4790.8   4732.4     14.0    u_slice6
    cfg_rto_max       shift 4975.2 9476.9        9532.5     u_slice0 4791.6   4730.5     17.7    u_slice6
    evt_ack           shift 4993.2 9539.0        9512.5     u_slice0 4720.8   4773.5     55.1    u_slice2
    evt_rxt           shift 4993.2 9560.5        9483.7     u_slice1 4689.5   4755.0     59.8    u_slice5
    evt_timeout       shift 4993.2 9527.5        9372.2     u_slice2 4569.7   4749.9     31.6    u_slice3
    scan_en           shift 6000.0 none          none       none     none     none       none    none
    test_mode         shift 6000.0 none          none       none     none     none       none    none
    scan_in           shift 7588.2 4059.8        3995.9     u_slice6 1950.9   2018.8     91.8    u_slice0
    scan_out          shift 4970.4 9307.2        4296.1     u_slice4 -394.7   4662.6     146.0   u_slice5
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============

5 Targets and scan
==================

``make targets-signoff`` passed every target: slice clock spread 23.7 ps
with 887.6 ps of insertion at SS, top SLVT 3.63%, slice SLVT 0.56%, row
channels 4.05 um, pin window 115.8 um, top clock slew 205.2 ps (reported
only). ``make scan``: SCAN PASS on the slice's 8 chains and 7,573 flops
(Verilator and Icarus); the top's result is given in section 7.

6 What this shows and what it does not
======================================

With the margin at the slice pins, one layout met the top's sign-off,
flat timing in both modes at SS and FF, and every target. Its slice is
that of ``top_route_8`` and its top stages come from three commits
(``top_route_12``, ``top_route_13``, this round), so this is no sign-off
of one commit. The tree stage and rounds 1 and 2 with the margin have not
been built; the clean-checkout run of d2bbb9a (``top_route_15``) builds
them.

7 Top scan
==========

``make scan`` gave SCAN PASS on the top too: 16 chains, 70,995 flops
(Verilator), finished at about 15:49. With it, every check that ``make
signoff`` runs after the top flow passed on this layout.
