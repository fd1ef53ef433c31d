.. ============================================================================
.. top_route_5.rst
.. ECO trials on top_route_4, and make signoff from a clean checkout of 43d2ea1
.. ============================================================================

===========
top_route_5
===========

1 Trials on the routed top of top_route_4
=========================================

``signoff help closing`` (version 1.6d) says that DRT-1231 in an ECO goes
away when the wires of the nets are destroyed and the nets routed again, not
when the pin access is cleared. The ECO stage was tried that way on the
routed database of ``top_route_4`` (its ``7_route``), in a scratch folder
outside the flow's build folder, with 6 threads and the flow's own
extracted parasitics:

============================= ================= ================ ===============
Figure                        Round 1, full     Round 2, full    Round 3,
                              reroute           reroute          incremental
============================= ================= ================ ===============
Detailed routing              21,565 to 0 in    0                906 to 0 in
                              8 passes, 26m40s                   4 passes, 10m43s
DRT-1231                      none              none             none
Setup WNS, SS                 -106.5 to -37.7   -41.7            -41.0
Hold WNS, FF                  -6.1              -10.5 (3 SI      -0.3
                                                pins)
Slice clock spread, SS / FF   23.4 / 24.0 ps    24.1 / 26.5 ps   n.a.
============================= ================= ================ ===============

A full reroute destroys every signal net's wires after the round's edits and
routes the whole top again from the guides that global routing kept; the
incremental round (``eco_reroute_all 0``) routes only the nets that the
round touched. The setup misses left after round 3 were almost all
``u_egress`` paths from the ``upd*_ready`` pins through chains of wire
buffers. The flow took the full reroute for every round (88ea11b, setting
``eco_reroute_all 1``). An incremental third round after a full first one
is a lead for closure and is not in the flow.

2 Run
=====

The run is ``make signoff`` in a fresh clone of 43d2ea1 (8 threads), started
at 23:15. It was ended by the loss of its machine during the top's scan
shift simulation, more than four hours in; the log, the databases and the
layout picture of this run went with the machine, so no figure of the scan
shift simulation, flat timing or the record rows comes from it. The
figures below were read off its reports while it ran.

Slice. The clean rebuild gave the same slice as ``slice_route_5`` (its layout
picture was bit-identical): SIGNOFF PASS with 28 checks passed and the record
at 17 of 17, setup +13.4 ps, hold +11.6 ps, power 42.93 mW, 37,868 cells;
``make scan-slice`` passed (8 chains, 7,573 flops).

Top stage times (s): synthesis 28.8, floorplan 8.5, power grid 10.2,
placement 83.6, repair and detailed placement 560.8, trees and repair 736.5,
global routing 67.1, detailed routing 1,589.1, ECO round 1 1,798.1, ECO
round 2 1,633.4, report 92.0. Global routing had no overflow (14.97% of the
resources, 1,053,680 um) at setup -73.75 ps and hold -21.26 ps. Detailed
routing took about 20 minutes each time, with these violations per pass and
no DRT-1231:

============== ==============================================
Routing        Violations per pass
============== ==============================================
7_route        20,197, 3,849, 2,872, 158, 44, 10, 10, 0
ECO round 1    20,992, 3,925, 2,720, 111, 19, 1, 1, 0
ECO round 2    21,021, 3,691, 2,747, 206, 17, 1, 1, 0
============== ==============================================

The flow's own figures on extracted parasitics:

============================ ================== ================ ===============
Figure                       Before the ECO     After round 1    After round 2
============================ ================== ================ ===============
Setup WNS (TNS), SS          -94.4 (-16,899)    -17.4 (-347)     -11.5 (-210)
Hold, SS / FF                -21.4 / -22.9      -2.6 / -17.0     +22.1 / -2.4
Slice clock spread, SS       48.5 (442.7 to     n.a.             27.7
                             491.2)
Slice clock spread, FF       25.1               n.a.             20.4
============================ ================== ================ ===============

Round 1 delayed 387 of the 487 late registers with 567 buffers and put 12
delay buffers ahead of slice clock pins (1,819 new cells); round 2 added 453
cells.

3 Sign-off of the top
=====================

``signoff run signoff/cc_top.toml`` on the final layout gave SIGNOFF FAIL
with 25 checks passed. Passed: drc (5,799 s, 258 rules), lvs, routing (0
violations on 63,407 nets), gatesim (24 of 24), bench (16 of 16), mutants,
equiv and power (371.15 mW). Failed and open:

- ``ir`` and ``electrical`` failed only because their pending rows, written
  for ``top_route_3``, no longer matched a miss: VDD drop 1.844%, VSS
  1.795%; no pin over the slew limit, worst slew 0.2959 ns;
- ``clocks`` open: the TT clock-pin slew passed (49.75 ps); port skew of
  ``core_clk`` at func/SS was 63.2 ps against 53.3 ps, on 10 of 645 port
  registers (``u_ingress/pin_desc[272]`` at 876.3 ps, mean 813.1 ps), the
  registers that the ECO delayed;
- ``slack`` open: setup -11.1 ps at func/SS (``upd0_ready`` to
  ``u_egress/out_data[118]``, 53 of 22,989 endpoints, TNS -190.9 ps); hold
  -2.8 ps at FF in func and shift (``ack0_desc[98]`` to
  ``u_ingress/pin_desc[98]``, 2 endpoints);
- ``record``: the figures moved (exceptions 14 to 13, excepted endpoints
  1,216 to 1,201, setup -0.066 to -0.0111 ns).

Other figures: 35,813 cells synthesised, 33,171 placed cells, cell area
9,131.3 um2, wire 951,540 um, 46,470 timed endpoints.

4 Target checks
===============

The target step of ``make signoff`` at 43d2ea1 ran ``make targets``, which
estimates the top's parasitics from the placement; on those the clock
spread at the slices was 115.2 ps and the step failed. On sign-off's
extracted parasitics (``make target-clock-ports`` with the SS and FF SPEF of
the sign-off run) the spread was 27.0 ps at SS and 21.1 ps at FF, insertion
884.8 ps, a pass. a42dcce makes the target step of ``make signoff`` read
sign-off's SPEF (``make targets-signoff``). The other targets passed: SLVT
share 0.56% in the slice and 2.91% in the top, utilisation 51.51%, row
channels 4.05 um, pin window 115.8 um, macro orientations.
