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
