.. ============================================================================
.. top_spine60.rst
.. Top routed with a 60 um spine
.. ============================================================================

===========
top_spine60
===========

1 Run
=====

The run is the top flow from synthesis to routing in a scratch folder, on
the content of commit c4f789d (8 threads) with the views of
``slice_route_2``. It differs from ``top_route_1`` in the spine width (60 um
for 30 um) and in the balancing of the slice clock pins after the tree. The
stages after the tree were started by hand, and the reports were made with
the views of ``slice_route_3``, which have the same outline and pins. The run
decided the spine width and showed that the top routes. It is not the
recorded run of the top, which is ``top_route_2``.

2 Cause
=======

In ``top_route_1`` the spine held 1,427 bus signals on 1,093 M5 and M7
tracks, and the router would not use M7 above the slices. At 60 um the
spine has 2,187 such tracks (specification, section 9.5).

3 Result
========

The following table compares the two runs. Timing is at SS.

============================== ================== ==================
Figure                         top_route_1        top_spine60
============================== ================== ==================
Setup after placement repair   -140.0 ps          -15.3 ps
Setup after the tree           -178.6 ps          -120.0 ps
Hold after the tree            -67.5 ps           -54.1 ps
Hold buffers at the tree       218                14,523
Global-route overflow          420,045 (stopped)  0
Global-route wire length       1,515,824 um       1,041,709 um
Detailed-route violations      not reached        0 after 35 passes
Detailed-route time            not reached        48 min
Setup, extracted (flow)        not reached        -137.6 ps
Hold, extracted (flow, SS/FF)  not reached        -47.1 / -63.7 ps
============================== ================== ==================

The global router finished after three extra rounds::

    Total         11117543       1624592           14.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1041709 um

The detailed router's violations by pass were 19,738, 4,487, 3,741, 1,085,
797 and then fell below 100 by the 17th pass and to 0 at the 35th.

4 Clock pins and hold
=====================

The tree reached the slice clock pins 39 ps apart. The first version of the
pin balance chased the latest pin of each round, and in eight rounds all
pins climbed 110 ps (412.2 to 451.2 ps, then 546.2 to 563.8 ps), so the
slices ran 110 ps behind the top's registers. The committed version keeps
the first round's latest arrival as its goal.

The 14,523 hold buffers sit mostly on scan hops from free registers into the
egress queues, whose gated branches arrive up to 170 ps later, for example::

    g_row[1].u_station/slice_ack_desc[224] -> u_egress/g_queue[5].g_entry[0].data[8]/SI   -48.6 ps (SS)

The tree builder also put a chain of nine delay buffers (about 130 ps at SS)
at the root of the register tree to match the slices' insertion.

5 Sign-off preview
==================

``signoff run`` was made in full on this layout with a copy of
``signoff/cc_top.toml`` whose ``[files]`` point at the scratch folder (6
jobs). The configuration then had no crossing entries and no unread inputs
listed; with those added since, ``structure`` and ``crossings`` pass on the
same layout (``--only structure,crossings``). The checks that failed only on
a pending row with nothing under it (placement, grid, antenna, parasitics,
corners, power, routing, lvs) passed. The misses::

    fail setup/func/SS: -0.14098 ns (at least 0), upd0_ready to u_egress/upd_credit[5]$_SDFF_PN0_/D; 508 of 23004 endpoints miss
    fail hold/func/FF: -0.063748 ns (at least 0), g_row[3].u_station/cfg_out[33]$_DFF_P_/QN to u_slice6/cfg_mss_recip[19]; 1377 of 22844 endpoints miss
    fail slew/func/SS: 193 pins over; worst u_core_reset_sync/cell1/A 0.8998 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.059594 ns (at most 0.053334), u_egress/upd_credit[5]$_SDFF_PN0_/CLK at 0.6903, mean 0.7499
    fail slew/func/TT: 237.28 ps (at most 60), g_row[3].u_station/slice_ack_desc[256]$_DFF_P_/CLK; 2 of 10193 pins over
    fail drop/VDD: 3.6773 % (at most 2), 25.7 mV at clkbuf_6_20_0_core_clk_regs (207.63, 249.75)
    error drop/VSS: power.sources: ['M9', 32.08, 758.805] lies on no wire of VSS
    fail macros: 15 of 2624 macro inputs differ from the synthesised netlist: u_slice7/scan_in[3], ...
    fail synth/test=workload: ... cc_issue.sv:349: Assertion failed in cc_top_tb.dut.u_u_slice1.u_issue: read outside a read cycle or during the context clear

The run took 84 minutes, most of it in drc, which passed on the 555 of the
die's 2,772 windows that the command drew::

    SIGNOFF FAIL cc_top (not signed off): 10 passed; failed: crossings, placement, grid, routing, antenna, power, drc, lvs, corners, parasitics, levels, record; open: gatesim, equiv, rtl, structure, macros, ir, slack, clocks, electrical

Of the failed checks, all but crossings and record failed only on pending
rows with nothing under them, and record failed because ``runs/signoff.csv``
has no top row. Its figures: 46,485 timed endpoints, power 369.29 mW (each
slice at the 42.91 mW of its own run), wire length 933,430 um.

The diagnosis of each miss is in ``signoff/pending``. In short: the slew miss is
one tie cell whose net reaches 21 loads across the foot; the 15 slice scan
inputs are driven by top flops that stitching put ahead of the slice chains;
the gate simulation stops at 1 ns, before the top's reset pipeline reaches
the slices, on an assertion of the slice's RTL model started from a random
state.

6 Flat timing
=============

``make flat-timing`` on the preview's netlists and extracted SPEF (both
levels, every slice instance) failed as it must on these misses:

========= ====== ============ ============
Mode      Corner Setup (ps)   Hold (ps)
========= ====== ============ ============
func      SS     -225.1       -47.1
func      FF     +5.3         -67.5
shift     SS     +4,203.3     -47.1
shift     FF     +4,400.0     -67.5
========= ====== ============ ============

The worst setup endpoint is the same as in sign-off,
``u_egress/upd_credit[5]``. The script also reports 15 slice port pins
without a constrained path (``u_slice0/scan_out[7]`` first). The one
rebudget of the slice ports was not made, because this layout is not a
recorded run of the committed flow.

7 Layout
========

``top_spine60.png`` shows the routed top (fill dark grey, slices light
grey, units in colour). The flow's unit table places the egress unit's
12,781 cells with their centre at y 251 um, beside row 1, and the counters
at y 111 um, while the foot below y 41 um holds mainly the ingress. The
egress credit and queue-count paths that miss setup run from there to the
pins at the south edge.
