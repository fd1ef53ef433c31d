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

5 Sign-off
==========

The whole ``signoff run signoff/cc_top.toml --record`` on this layout is in
section 6 once finished.

6 Pictures
==========

``layout.png`` shows the routed top (fill grey, units in colour).
