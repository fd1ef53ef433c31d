.. ============================================================================
.. top_route_1.rst
.. First top run with the routed slice's views
.. ============================================================================

===========
top_route_1
===========

1 Run
=====

The run is ``make top`` on commit 719a8c1 (8 threads), from synthesis with
the frozen RTL and the views of the routed slice (run ``slice_route_2``). The
stages up to the clock tree completed. Global routing did not converge and
was stopped, so the top has no routed database, no GDS and no sign-off run.

2 Placement and clock tree
==========================

The following table gives the figures of the stages that completed, at SS
with placement parasitics.

=========================== ==================== ====================
Figure                      After placement      After clock tree
=========================== ==================== ====================
Setup WNS                   -140.0 ps            -178.6 ps
Setup TNS                   -5,509 ps            -10,608 ps
Hold WNS                    +9.7 ps              -67.5 ps
Cells                       35,863 synthesised   62,059 placed
=========================== ==================== ====================

The worst setup path after placement ends at ``u_egress/upd_credit[5]``
(-140.1 ps), followed by the row 1 station's descriptor bits
(``g_row[1].u_station/slice_ack_desc[318]``, -97.9 ps). A placement of the
same netlist with the views of ``slice_route_1`` (run ``top_int2``, scratch
folder) had reached -34.1 ps, so the two placements differ by about 100 ps
on the same paths.

The clock tree counts each slice's insertion delay from its view. The
target check on the placed tree gives::

    ss: spread 109.4 ps, worst insertion 1084.0 ps
    ff: spread 153.5 ps, worst insertion 818.6 ps
    FAIL slice clock spread 153.5 ps is above 30.0 ps

3 Global routing
================

With the routed slice's abstract, M1 to M6 are blocked over every slice, so
every bus runs in the 30 um spine and on M7 above the slices. The global
router's final report after 20 extra rounds (stopped before detailed
routing)::

    M2             1390520        362127           26.04%            21 /  2 / 102781
    M3             1700255        864160           50.83%             2 / 20 / 202935
    Total          7414050       2289756           30.88%            48 / 38 / 420045
    [INFO GRT-0018] Total wirelength: 1515824 um

Almost every overflowing cell has a capacity of 0 and lies within 40 um of
the spine, inside the slices, so the router detoured nets through the
slices' blocked area. A global route of the same database with the CUGR
router left 44,238 of overflow on 38,482 nets in 47 s, with M7 carrying
15% of the wire. An earlier route of the top with the placed slice's
abstract, which left M3 and M4 free above the slices, had no overflow.

4 Cause and next step
=====================

The spine's tracks on M3, M5 and M7 and the M7 tracks over the inner slices
do not take the top's buses as routed. The derivation in section 9.5 of the
specification counted 1,427 signals against 2,029 tracks, and the router
does not move the long vertical runs onto M7 above the slices. The next run
needs a wider spine or a routing of the spine buses that keeps them on M5
and M7, and the top's clock tree needs balancing against the slice views
before it routes.

5 Trial with the CUGR router
============================

The clock-tree database of this run was routed again in a scratch folder
with the CUGR global router and no layer adjustment (the committed flow
keeps FastRoute). Global routing left a total wire overflow of 3,283 and
1,200,888 um of wire, with M3 carrying 39% of it and M7 12%. Detailed routing
from those guides ended its first pass with 69,150 violations and stood at
54,293 after 30% of its second pass, 35 minutes in, when it was stopped.
The router does not converge on this floorplan either, which points at the
spine's width rather than at the global router.
