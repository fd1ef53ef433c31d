.. ============================================================================
.. place_free.rst
.. cc_top global placement without fences
.. ============================================================================

=====================================================
cc_top run record: placement without fences
=====================================================

1 Inputs
========

The run used the top RTL with the counter selection registered in the core
domain, the slice views written from ``build/cc_slice/5_detail_place.odb``
(147.528 um x 177.39 um, so the die is now 333.72 um x 767.61 um) and the SDC
``sdc/cc_top.sdc`` as changed in this run. Every top flop is now an SDFH scan
flop with SE on ``scan_en``.

2 Changes
=========

The fences are gone. Hard blockages cover the channels, the strip above the
top row and the margins beside the slices, and the rows are cut at them before
the taps go in. Synthesis buffers are removed ahead of global placement, which
runs without the timing-driven mode. Regions for the row stations and the
spine stages were tried and failed in the placer (GPL-0302 on every region,
then GPL-0307), so the units are placed freely.

3 Results
=========

The following table compares the first pass with this run. Timing is at SS
with placement parasitics and ideal clocks, and no repair has run in this one.

=============================== ================ ==================
Figure                          First pass       This run
=============================== ================ ==================
Top cells after synthesis       34,981           35,216
Top flops                       10,178 (DFFHQN)  10,183 (SDFH)
Cells after global placement    35,648           33,386
WNS at SS after placement       -8,884 ps        -8,851 ps
Legal placement                 no (DPL-0036)    yes, 2 s
Floorplan check                 not run          6,395 passed, 1 failed
=============================== ================ ==================

The worst endpoints are the counters, behind the unbuffered core reset.

.. code-block:: text

   u_counters/count[766]$_SDFFE_PN0P_/D  1007.3  9976.0  -8968.7 (VIOLATED)
   ahb_hresp (output)                    2368.0  2463.2    -95.2 (VIOLATED)

The picture ``layout.png`` shows each unit in its own colour. The placer
packs the foot units into the spine above the foot: the egress reaches
443 um, the AHB unit 216 um, and the foot itself stays empty beside the pins.
Stations 0 to 2 sit beside their rows, but station 3 has its mean at 575 um,
beside row 2, which the floorplan check reports.

4 Early sign-off
================

The early run on ``build/cc_top/4_place_legal.odb`` passed lock, placement
(taps), exceptions and constrained. The two-period bounds on the qualified
crossing data first missed their pins, since a bracket pattern must not be
escaped in this OpenROAD, and now match 151 ``cfg`` and 5 ``select_core``
flops. The sdc check still fails on ports that the limits do not cover:
``fabric_rst_n``, ``ts_now``, ``scan_in`` and ``scan_out`` in func, and every
port in shift, because each [[timing.port]] entry is limited to func.

5 Cause of the stall
====================

``repair_design`` did not pass its first report line within ten minutes,
both inside the timing-driven placer and in stage 5 after it. The stack
stands in ``RepairDesign::repairNet`` and ``GraphDelayCalc::findDelays``.
Two nets have more than 10,000 loads: ``scan_en`` and the tie-low net of the
SI pins, which synthesis merged with ``scan_out[15]``. With both set
dont_touch it still stalled, so the cause is not found yet.

6 Not done
==========

No repair, hold fix, SLVT figure or ``5_detail.odb`` exists. The stall has to
be found first, then the foot units must be held in the foot (a partial
blockage over the lower spine or a lower density are the next trials), and
station 3 must be pulled beside its row.
