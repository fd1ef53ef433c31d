.. ============================================================================
.. slice_place_rtl1.rst
.. First placement of the cc_slice RTL
.. ============================================================================

==================================
slice_place_rtl1
==================================

1 Run
=====

The run took the RTL of ``rtl/common`` and ``rtl/slice`` as it stood at the
time (SCOREBOARD_SEGMENTS = 128) through ``make report RUN=slice_place_rtl1``.
Synthesis, floorplan and power grid were reused from an earlier invocation
on the same RTL, because their stamps were unchanged. The placed layout is in
``slice_place_rtl1.png``.

The following table gives the run time of each stage on 8 threads.

================ ========
Stage            Time (s)
================ ========
1_synth          57
2_floorplan      8
3_pdn            8
4_global_place   179
5_detail_place   402
6_report         19
================ ========

2 Results
=========

The following table gives the figures after detailed placement.

====================== ===================
Item                   Value
====================== ===================
Core                   145.37 x 175.23 um
Die                    147.53 x 177.39 um
Standard cell area     6,105.4 um2
Tap area               122.6 um2
Macro area             7,022.4 um2
Utilisation            0.520
Cells                  39,459
Scan flops (SDFHx1)    8,397
SLVT share             3.1%
Setup WNS, SS          -183.3 ps
Setup TNS, SS          -11,619.4 ps
Hold WNS, SS           -8.0 ps
Hold WNS, FF           -9.9 ps
====================== ===================

The following table gives the cells per unit after placement. Cells added by
the flow (buffers of the placer and of repair) count as ``flow``, glue logic of
``cc_slice`` as ``top``. The clock gates and tag registers of the generate
blocks of ``cc_slice`` add 136 cells.

============== ======
Unit           Cells
============== ======
u_scoreboard   15,126
u_recovery     4,248
u_issue        3,947
u_divider      3,930
u_output       1,957
u_window       1,855
u_rtt          1,795
top            2,220
flow           4,258
============== ======

3 Timing
========

The goal of -53 ps (5% of the period) is missed by 130 ps. Every one of the
20 worst endpoints lies in ``u_divider``, between two of its stage registers,
with 35 to 38 logic levels. Each path runs through a carry chain of MAJx2 and
AO/OA cells that spans a whole remainder word in one cycle.

.. code-block:: text

   slack     levels startpoint / endpoint
   -183.3    35     u_divider.g_stage[4].g_middle.d1_q[1]$_DFF_P_/QN
                    u_divider.g_stage[5].digits_q[0]$_SDFF_PP1_/D
   -152.4    37     u_divider.g_stage[2].g_middle.remainder_q[11]$_DFF_P_/QN
                    u_divider.g_stage[3].g_middle.remainder_q[26]$_DFF_P_/D
   -151.9    36     u_divider.g_stage[1].g_middle.d1_q[1]$_DFF_P_/QN
                    u_divider.g_stage[2].g_middle.remainder_q[23]$_DFF_P_/D

The fix belongs in the RTL: fewer quotient digits a stage, or a carry-save
remainder, so that no stage holds a full-width subtraction and a selection.
Repair took the slack from -350.8 ps to -183.3 ps, mostly by 1,231 swaps to
SLVT, and the repair effort is bounded on purpose.

The following table shows the slow-corner setup slack before and after the
repair in stage 5.

===================== ========== ===========
Point                 WNS (ps)   TNS (ps)
===================== ========== ===========
After global place    -350.8     -28,365.0
After repair_timing   -183.9     -11,899.1
After legalisation    -183.3     -11,619.4
===================== ========== ===========

Hold is reported with ideal clocks and no hold repair, so the figures only
show that no path is far below the 8 ps hold uncertainty. Hold repair, the
50 ps hold needed at the SRAM inputs, and the clock tree come in later stages.

4 Problems met
==============

Buffers that the placer and the resizer add were left off the supply nets, and
the CI check found 5,890 open supply pins on the first run of this RTL. Stages
4 and 5 now run ``global_connect`` after each resizer step.

The first repair, with TNS recovery on all endpoints, ran for more than ten
minutes on the divider paths with a worsening WNS. The repair now stops after
400 iterations and works on the worst path only.

5 Not checked
=============

The layout picture shows every cell outline and is hard to read at this size.
The shift mode was read for names only: OpenSTA passes no clock edge through
a clock gate whose SE is held at 1, so its unconstrained endpoints are not
counted by the flow.
