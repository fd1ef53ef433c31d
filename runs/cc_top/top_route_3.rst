.. ============================================================================
.. top_route_3.rst
.. First routed top of the committed flow
.. ============================================================================

===========
top_route_3
===========

1 Run
=====

The run is ``make top`` in ``build/cc_top`` (8 threads) with the views of
``slice_route_3``. It was restarted twice from a saved stage, so its stages
ran on the content of three commits:

================ ============ ==================================================
Stages           Commit       Note
================ ============ ==================================================
1_synth to 2     8206b69      unchanged at 9d5e5c9
3_pdn to 6_cts   9b01f0f      the SDC without the ``scan_in`` setup exception
7_grt to 8       9d5e5c9      the SDC of 7194ce5, the ECO stage of 9d5e5c9
================ ============ ==================================================

A rebuild at 9d5e5c9 or later therefore differs in the placement repair and
the tree stage, which there no longer work on the ``scan_in`` paths. The
first restart (from 5_detail) was made because ``scan_in[13]`` drove
``u_slice6/scan_in[6]`` through 1,206 ps of unbuffered wire. The second
(from 3_pdn) was made for the M5 strap pitch, after the IR preview below.

2 Causes and fixes
==================

Detailed routing of ``top_route_2`` stalled in one 20 x 20 um box of the pin
window. The 704 pins stood packed in 39 um, with their input buffers and
hold buffers behind them. The pins now take every third slot of a 120 um
window centred on the spine::

    pins from 121.356 to 237.036 um, spine centre 179.256 um, one pin every 3 slots

Stitching the top flops after the slice chains (50362a6) left the RTL's
direct connection from ``scan_in[13]`` to ``u_slice6/scan_in[6]``, 700 um up
the spine. The slice view gives its scan pins no slew limit, so
``repair_design`` did not buffer the net::

    u_slice6/scan_in[6] (cc_slice)        832.7 1809.6 -977.0 (VIOLATED)

``repair_design`` now has a 200 um wire length limit, which took this path to
-241.8 ps after placement repair. Functional mode holds ``scan_en`` low, so
the SDC now times the setup of the ``scan_in`` paths in shift mode only
(specification, section 11.2).

The routed top's slice clock pins were balanced on placement estimates only.
The new ECO stage (``flow/top/7_eco.tcl``) reads the routed database and its
extracted parasitics, puts delay buffers ahead of the early slice clock pins,
repairs hold, legalises only the new cells, unroutes the nets whose pins
changed and routes them again.

3 Result
========

The following table gives the flow's figures. Timing is at SS unless a
corner is named, on the flow's own parasitics for each stage.

================================ ===================== =====================
Figure                           top_route_2           top_route_3
================================ ===================== =====================
Setup after placement repair     -15.3 ps              -241.8 ps (scan_in)
Setup after the tree             -122.3 ps             -408.1 ps (scan_in)
Hold buffers at the tree         14,724                14,828
Global-route overflow            0                     0
Setup at global route            -93.8 ps              -63.2 ps
Hold at global route             -38.9 ps              -11.9 ps
Detailed-route passes            35, 2,272 left        7, 0 left (25 min)
Setup, routed, before the ECO    not reached           -82.4 ps
Hold, routed, before the ECO     not reached           -16.8 ps SS, -24.2 FF
ECO cells added                  not reached           1,371 (13 clock)
ECO detailed-route passes        not reached           5, 0 left (18 min)
Setup, final                     not reached           -79.0 ps
Hold, final                      not reached           +13.0 ps SS, 0.0 FF
Slice clock pins, SS             not reached           51.5 to 32.2 ps
Slice clock pins, FF             not reached           24.6 to 32.4 ps
Wire length                      not reached           945,482 um
================================ ===================== =====================

The detailed router's violations by pass were 20,613, 3,900, 2,853, 161,
14, 4 and 0. The ECO stage's hold repair ended at its margin::

    [INFO RSZ-0046] Found 1139 endpoints with hold violations.
        final |       0 |    1358 |            0 |    +0.0% |  10.002 |   0.000 | u_ahb_regs/cfg_transfer[57]$_DFFE_PP_/SI

The slice clock pins were balanced at SS. Each delay buffer adds about 20 ps
there and about 12 ps at FF, so the pins that were early at SS but not at FF
ended up late at FF, and the spread there grew from 24.6 to 32.4 ps.

4 Misses left
=============

Setup misses by 79 ps on the same paths as before: ``upd*_ready`` into the
egress credit and queue counters, and the ingress skid entries into row 1's
station descriptor registers. The unit table puts the egress centre at y
249.5 um, beside row 1, while its ready inputs come from the pins at y 0::

    u_egress                12781   151.1   207.9     4.3   507.9   187.3   249.5

The tree builder also leaves the gated branches of the egress queues up to
108 ps apart at FF after balancing them at SS, and the 14,828 hold buffers of
the tree stage sit mostly on the scan hops between those branches. Ordering
each chain by clock branch, and keeping the egress unit near the pins, are
the next changes. Neither was made in this run.

5 Sign-off of the first ECO
===========================

The whole ``signoff run signoff/cc_top.toml --record`` on this layout (with
the ECO stage of 9d5e5c9: slice clock balance and hold repair only) took 63
minutes on 8 cores, 60 of them in ``drc``. Its verdict and misses::

    SIGNOFF FAIL cc_top (not signed off): 24 passed; failed: crossings, ir, clocks, electrical; open: slack
    fail setup/func/SS: -0.079414 ns (at least 0), ack1_desc[119] to u_ingress/pin_desc[279]$_DFF_P_/D; 282 of 22989 endpoints miss
    fail slew/func/SS: 283 pins over; worst g_row[3].u_station/south_upd_data[130]$_DFF_P_/D 0.5719 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst u_egress/cell7301/Y 25.64 fF (at most 23.04)
    fail slew/func/TT: 133.83 ps (at most 60), u_ahb_regs/data_write$_DFFE_PP_/CLK; 2 of 10193 pins over
    fail drop/VDD: 2.0283 % (at most 2), 14.2 mV at u_slice4 (56.02, 491.957)
    fail unlisted/func: 15 crossings with no [[crossing]] entry: scan_in[14] (asynchronous) to u_slice7.scan_in[3] (core_clk)

``drc`` (3 of 3), ``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim`` (24 of
24), ``power`` (369.5 mW), ``levels`` and hold in every mode and corner
passed. The equivalence and RTL checks pass now that the top flops follow
the slice chains, and the gate simulation passes with the bench's
assertions held off until the first reset.

The misses led to the two-round ECO stage (commit 594ffe4 and the slew
margin after it) and to the ``[[crossing]]`` entry that lists the scan
inputs as static in functional mode. The setup miss runs through nine hold
buffers that the tree stage put on the ingress input, ahead of a pin
register clocked 121 ps before the mean arrival.

The port-register skew now passes, and the slice clock spread on sign-off's
parasitics is 32.8 ps at SS and 33.9 ps at FF (``make targets``, 30 ps
allowed). ``make scan-top`` on this layout passed: 16 chains, 70,777 flops.

6 Two ECO rounds
================

The ECO stage now runs twice (commits 594ffe4 and 159099d). Round 1 adds
``repair_design`` and ``repair_timing -setup`` to the slice clock balance and
the hold repair. Round 2 reads round 1's parasitics and repairs slew, to a
20% margin, and hold. Both rounds ran in a scratch folder on this run's
routed database and were copied into ``build/cc_top``, where the report and
GDS stages were run by make. The following table gives the flow's figures
after each version.

================================ ============= ============= =============
Figure                           First ECO     Round 1       Round 2
================================ ============= ============= =============
Cells added                      1,371         1,579         446
Nets routed again                1,128         2,551         415
Detailed-route passes            5             6             6
Setup at SS                      -81.4 ps      -63.0 ps      -63.7 ps
Setup TNS at SS                  -9,274 ps     -2,924 ps     -2,660 ps
Hold at SS / FF                  +13.0 / 0.0   +2.3 / -12.5  +12.9 / -1.1
Slice clock pins, SS / FF        32.2 / 32.4   36.1 / 35.2   40.6 / 38.3
================================ ============= ============= =============

Sign-off's own checks on the layout of round 1 (``--only
electrical,slack,clocks,crossings`` on a scratch copy of the configuration)
gave setup -63.6 ps (``upd1_ready`` to ``u_egress/upd_credit[5]``), 47 pins
over the slew limit (worst 0.368 ns), the same two TT clock pins (143.0 ps)
and no unlisted crossing. After round 2, ``--only electrical`` found 5 pins
over, worst 0.367 ns on ``g_row[3].u_station/cell320/Y``. Those nets drive
slice inputs, and the slice view's pin capacitance leaves out the slice's
own wire, so the flow's repair sees less load than the flat sign-off.

The whole sign-off run on the layout of round 2 follows in section 7.

7 Sign-off of round 2
=====================

The whole ``signoff run signoff/cc_top.toml --record`` on the layout of
round 2 (the configuration of commit 0ada56a) wrote its figures to
``runs/signoff.csv``. Its misses, all on the pending list::

    fail setup/func/SS: -0.066133 ns (at least 0), upd0_ready to u_egress/upd_credit[5]$_SDFF_PN0_/D; 194 of 22989 endpoints miss, by 2.966 ns in all
    fail hold/func/FF: -0.001148 ns (at least 0), u_egress/upd_credit[2]$_SDFF_PN0_/QN to u_egress/g_queue[6].g_entry[5].data[40]$_DFF_P_/SI; 1 of 22844 endpoints miss
    fail slew/func/SS: 5 pins over; worst g_row[3].u_station/cell320/Y 0.3666 ns (at most 0.32)
    fail slew/func/TT: 142.69 ps (at most 60), u_ahb_regs/data_write$_DFFE_PP_/CLK; 2 of 10193 pins over
    fail drop/VDD: 2.0283 % (at most 2), 14.2 mV at u_slice4 (56.02, 491.957)

The run took 65 minutes on 8 cores, 61 of them in ``drc``, and passed 25
checks, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``crossings`` and
``power`` (369.6 mW) among them::

    SIGNOFF OPEN cc_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

The project's own checks on the same layout:

================================ =========================================
Check                            Result
================================ =========================================
``make flat-timing``             func setup -67.8 ps at SS, hold -1.15 ps
                                 at FF in both modes; fails
``make target-clock-ports``      41.6 ps at SS, 40.1 ps at FF; fails
``make target-clock-slew-top``   201.6 ps, reported (no SDC limit)
================================ =========================================

The slice clock spread grew from the first ECO's 32.8 ps to 41.6 ps, since
round 1 balanced the pins on the parasitics of the routed input and its own
routing then moved them again.

8 Pictures
==========

``top_route_3.png`` shows the routed top after ECO round 2 (fill grey, units in
colour).
