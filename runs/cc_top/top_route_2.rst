.. ============================================================================
.. top_route_2.rst
.. Top with the 60 um spine and the committed flow
.. ============================================================================

===========
top_route_2
===========

1 Run
=====

The run is ``make top`` on commit c4f789d (8 threads), from synthesis with
the views of ``slice_route_3``. Global routing is its own stage from this
run on, and detailed routing starts from its database.

2 Clock tree and placement
==========================

The following table gives the flow's figures at SS.

============================== ==================
Figure                         top_route_2
============================== ==================
Setup after placement repair   -15.3 ps
Setup after the tree           -122.3 ps
Hold after the tree            -38.8 ps
Hold buffers at the tree       14,724
Global-route overflow          0
Setup at global route          -93.8 ps
Hold at global route           -38.9 ps
============================== ==================

The slice clock pins were balanced on estimated parasitics from 37.6 ps to
22.4 ps apart, with the first round's latest arrival as the goal::

    core_clk block pins round 0: 415.2 to 452.8 ps, goal 452.8 ps
    core_clk block pins round 1: 427.0 to 470.0 ps, goal 452.8 ps
    core_clk block pins round 2: 447.6 to 470.0 ps, goal 452.8 ps

The target check on the same database, which estimates clock wires at the
platform's default resistance, reads 102.7 ps (SS) and 108.4 ps (FF), and
the routed ``top_spine60`` read 54.6 and 60.4 ps on extracted parasitics.
The balance therefore needs extracted or routed clock nets.

3 Detailed routing
==================

The detailed router's violations by pass were 19,826, 4,236, 3,436, 935 and
then fell slowly, with rises at the 18th and 26th passes (1,534 and 1,314).
From the 22nd pass the router worked on one region alone, so each pass took
3 to 10 minutes on a single thread. Every violation of the 20th pass lay in
one 20 x 20 um box at x 160 to 180 um, y 0 to 20 um::

    violation type: Short
        srcs: net:net345 net:net12262
        bbox = (164.9830, 4.4280) - (165.0650, 4.4460) on Layer M2

That box is the middle of the 60 um pin window, where the input buffers of
about 700 pins and their hold buffers stand (``ack0_desc[22]`` alone had
seven). ``top_spine60`` had the same window and routed clean after 35
passes. The pin window, or the hold buffers on the input ports, is the next
change.

4 State at landing
==================

Detailed routing was still running at landing: 300 violations at the 34th
pass and 2,272 at the 35th, where the router widened its search again. The run has no final database yet, so the top has no GDS
and no sign-off run of its own. The misses of a routed top are those of the
sign-off preview on ``top_spine60`` (``top_spine60.rst``).
