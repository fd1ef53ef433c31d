.. ============================================================================
.. top_route_16.rst
.. make signoff --release from a clean checkout of 139b6f1
.. ============================================================================

============
top_route_16
============

1 Run
=====

``make signoff SIGNOFF_JOBS=8`` from a clean clone of 139b6f1 in an empty
build folder, started at 18:35. 139b6f1 holds the round-3 changes of trial
``eco3_setup_4`` (record eco3_setup): a setup margin of 5 ps, and one plain
hold buffer taken off each endpoint inside that margin whose hold has 15 ps
to spare, chosen on the extracted parasitics before the repairs.

The run was started with ``SIGNOFF_FLAGS="--release --record"``. Signoff
refuses that pair (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so the slice's sign-off
stopped at once. At 19:46, with the slice built and the top in detailed
routing, ``make signoff`` was started again in the same checkout with
``SIGNOFF_FLAGS=--release``. It reran no finished stage (the stages rerun
on the content of their inputs) and started the top's detailed routing
again. Both sign-offs of this run are therefore release runs.

2 Slice
=======

Stage times (s): synthesis 65, floorplan 8, power grid 9, global placement
227, detailed placement 49, tree 225, global routing 149, detailed routing
764, finish 13, report 56. Its databases (``final.odb``, ``final.def``)
equal those of ``top_route_15``, and its GDS differs from that run's only in
the date stamps of its records (792 bytes of 80,339,628). The slice's
release sign-off beside the top flow: **SIGNOFF PASS cc_slice: 28 passed**
(setup +9.98 ps, hold +10.93 ps, 42.92 mW).

3 Top stages
============

Stage times (s): synthesis 33, floorplan 8, power grid 11, placement 81,
repair and detailed placement 808, tree 612, global routing 76, detailed
routing 1,278 (after the restart), ECO round 1 1,090, round 2 1,086.
``7_route.odb``, ``7_eco_1.odb`` and ``7_eco_2.odb`` equal those of
``top_route_15``: the top stages of one commit built twice gave equal
databases through the second ECO round. Round 3 therefore started from the
database of trial ``eco3_setup_4``, with the same code and thread count.

Round 3 began at setup -5.6 ps (TNS -53.8 ps) at SS, took a hold buffer
off 225 of the 310 endpoints inside the 5 ps margin, repaired the 85 setup
misses left on its estimates by resizing 115 cells, inserted 136 hold
cells, and routed its 564 changed nets (and the 277 scan-enable nets) from
3,908 markers to 0 in 4 passes with no DRT-1231::

    eco: 225 of 310 setup endpoints inside the margin lose a hold buffer
    [INFO RSZ-0094] Found 85 endpoints with setup violations.
    [INFO RSZ-0051] Resized 115 instances: 29 up, 0 up match, 0 down, 86 VT
    [INFO RSZ-0032] Inserted 136 hold buffers.
    eco: detailed routing ended with 0 markers

Its final database, DEF and netlist equal those of ``eco3_setup_4``. The
final report (fresh SDC): setup 0.0 ps at SS (TNS 0.0 ps), hold +11.2 ps
at SS and +10.0 ps at FF, 0 router markers, 53,362 top cells of 8,724.8
um2, 3.8% SLVT cells; round 3's own session read the slice clock pins 15.5
ps apart at SS and port skew 36.7 / 22.3 ps at SS / FF.

The following table sets the run's figures beside ``top_route_15`` (flow's
figures, ps).

=========================== ================ ================
Point                       top_route_15     top_route_16
=========================== ================ ================
Routed, setup (TNS)         -32.6 (-3,565)   -32.6 (-3,565)
Round 3 start, setup (TNS)  -5.6 (-53.8)     -5.6 (-53.8)
Hold buffers taken off      0                225
Final, setup SS (TNS)       -0.7 (-1.4)      0.0 (0.0)
Final, hold SS / FF         +11.3 / +10.0    +11.2 / +10.0
Top cells, area (um2)       53,587, 8,742.5  53,362, 8,724.8
=========================== ================ ================

4 Sign-off
==========

``make signoff``'s release sign-off of the top (8 jobs) ran from 21:02 to
22:01, with ``make scan`` beside it: **SIGNOFF PASS cc_top: 30 passed; not
applicable: lock, frozen, antenna, rebuilt**. The checks in the order
printed::

    N/A   lock, frozen, rebuilt, antenna
    PASS  size 37 s, placement 39 s, structure 64 s, grid 99 s, design 107 s,
          equiv 170 s, crossings 179 s, parasitics 188 s, macros 188 s,
          electrical 188 s, slack 190 s, corners 198 s, coverage 217 s,
          bench 434 s, rtl 488 s, gatesim 494 s, power 539 s, clocks 773 s,
          constrained 773 s, exceptions 773 s, sdc 774 s, lvs 826 s,
          ir 827 s, routing 892 s, mutants 1501 s, drc 3432 s, levels,
          goals, faults 128 s, record

The ``record`` check found every main figure within 2% of
``runs/signoff.csv`` as committed (``top_route_13``'s top figures). The
figures:

============================= ==================================================
Figure                        Value
============================= ==================================================
Setup, every mode and corner  0.0 ps at func/SS (``u_slice0/scan_out[3]`` to
                              the lockup latch ``scan_lockup_0_1``), +112.9 ps
                              at func/FF
Hold, every mode and corner   +10.0 ps at FF (``g_row[0].u_station/
                              south_upd_data[136]`` to ``u_egress`` queue 1),
                              +11.2 ps at SS
Port skew of ``core_clk``     25.6 ps SS, 19.7 ps TT, 19.1 ps FF
IR drop VDD / VSS             1.844% / 1.395%
Power, TT workload            370.6 mW
DRC                           pass: 555 of 2,772 windows, 249,926 markers in
                              the 16 rules not judged
Bench                         1,846.1 M/s, 22 cycles, row 3 468.7 M/s
Mutants, all / control        93.3% / 100%
Coverage, lines / branches    99.9% / 98.9%
Cell area, wire               8,724.8 um2, 937,799 um
============================= ==================================================

5 Scan, targets and flat timing
===============================

``make scan`` beside the top's sign-off: SCAN PASS on both levels, 8 chains
and 7,573 flops in the slice (Verilator and Icarus) and 16 chains and
70,995 flops in the top (Verilator). ``make targets-signoff`` passed every
target: slice clock spread 16.3 ps at SS and 26.1 ps at FF with insertion
885.3 ps at SS, SLVT 0.55% (slice) and 3.76% (top), row channels 4.05 um,
pin window 115.8 um, every pin and macro in place. ``make flat-timing``
met every session (slice ports judged, top-port paths reported apart):

=========== ============ ============ ===============================================
Session     Setup (ps)   Hold (ps)    Top-port paths, reported apart
=========== ============ ============ ===============================================
func SS     0.00         +11.15       setup -41.41 ps at ``u_ingress/pin_desc[25]``
func FF     +113.48      +7.26        setup +126.70 ps
shift SS    +3,938.16    +11.15
shift FF    +4,225.77    +7.26
=========== ============ ============ ===============================================

``make signoff`` then printed ``make signoff: every step passed`` (22:32),
and ``make views`` ran. ``make hold-loads``: 6,872 hold cells up to
detailed routing and 7,401 in the final database (2,657 on input-pin
registers, 1,509 on scan inputs, 1,528 on logic inputs, 924 on the row
station registers).

Each slice port's worst flat slack and instance in functional mode, beside
its budget and the rebudget (``make flat-ports`` on these flat results;
slacks in ps, hold at FF)::

    .. Written by scripts/flat_ports.py from the flat results of top_route_16, make flat-timing in its make signoff.
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============
    Port              Mode  Budget Rebudget flat Final flat Instance Top side Slice side Hold FF Hold instance
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============
    rst_n             func  496.2  504.5         554.3      u_slice7 280.9    248.6      58.3    u_slice4
    ack_valid         func  541.5  557.7         468.1      u_slice7 276.8    176.6      30.2    u_slice4
    ack_desc          func  541.5  440.5         379.6      u_slice7 161.8    185.3      7.3     u_slice4
    ack_credit        func  710.4  207.3         411.5      u_slice7 259.8    144.7      53.1    u_slice0
    upd_valid         func  620.1  363.3         465.3      u_slice6 241.2    218.2      67.1    u_slice3
    upd_data          func  620.1  548.2         522.7      u_slice1 291.0    163.5      36.2    u_slice5
    upd_credit        func  618.6  451.2         483.0      u_slice6 266.1    215.0      24.8    u_slice0
    cfg_mss           func  508.6  554.6         558.2      u_slice1 272.1    283.7      12.9    u_slice6
    cfg_mss_recip     func  508.6  544.8         506.3      u_slice1 259.2    245.0      16.2    u_slice4
    cfg_mss_sq        func  508.6  545.7         543.8      u_slice0 289.9    247.6      24.2    u_slice6
    cfg_init_cwnd     func  508.6  491.1         519.4      u_slice1 274.8    227.5      23.1    u_slice4
    cfg_init_ssthresh func  508.6  505.0         544.2      u_slice1 297.5    217.9      17.6    u_slice4
    cfg_rto_init      func  508.6  540.0         542.5      u_slice1 288.0    247.8      23.7    u_slice4
    cfg_rto_min       func  508.6  559.8         588.0      u_slice1 311.3    266.0      19.1    u_slice4
    cfg_rto_max       func  508.6  543.5         582.5      u_slice1 306.2    263.7      16.2    u_slice6
    evt_ack           func  526.6  605.6         598.3      u_slice4 268.4    316.7      49.7    u_slice7
    evt_rxt           func  526.6  627.1         571.8      u_slice1 244.4    281.2      55.1    u_slice5
    evt_timeout       func  526.6  594.2         533.0      u_slice2 197.0    314.3      59.4    u_slice5
    scan_en           func  640.0  none          none       none     none     none       none    none
    test_mode         func  640.0  none          none       none     none     none       none    none
    scan_in           func  634.0  373.9         365.7      u_slice6 121.6    113.6      99.3    u_slice0
    scan_out          func  503.7  373.9         0.0        u_slice0 -336.3   197.1      146.7   u_slice5
    ================= ===== ====== ============= ========== ======== ======== ========== ======= =============

The ``scan_out`` row reads 0.0 ps at the lockup latch behind
``u_slice0``, which borrows.

6 Not checked
=============

The top's sign-off drew 555 of the die's 2,772 DRC windows, as every run
does.

7 Views
=======

``make views`` (22:32 to 22:37) wrote 19 views, 771,917,974 bytes
(``build/views/MANIFEST``). ``make views-check`` passed (``views-check:
every view is listed, matches its checksum and loads``), and ``make
views-check-bad`` failed the copy without ``cc_top_ss.spef`` as it must::

    FAIL cc_top/cc_top_ss.spef missing
    FAIL timing cc_top: session ended with status 1
    views-check failed the bad copy as expected

The slice's Liberty views give clock-tree paths of 255.2 / 331.3 ps at SS,
193.4 / 249.0 ps at TT and 157.4 / 204.2 ps at FF (min / max), and an area
of 13,707.0 um2.
