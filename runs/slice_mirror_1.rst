.. ============================================================================
.. slice_mirror_1.rst
.. Slice built twice with the cell mirroring moved to stage starts
.. ============================================================================

==============
slice_mirror_1
==============

1 Cause
=======

The clean builds of the slice in runs ``top_route_8`` (b0285b7) and
``top_route_14`` (5b50207) read stage inputs of equal content (the stamps
of every slice stage were equal) and gave equal databases up to detailed
placement (``5_detail_place.odb`` f1328756 in both). Their tree stage
(``7_cts.odb``) differed: 2a31fae2 against 2d104de1. Written as DEF, the two
differed in one line, the orientation of ``tag_s6[8]$_DFF_P_`` (FN against
N), and the logs in one line, ``DPL-0020 Mirrored 19398 instances`` against
19397 from ``optimize_mirroring`` at the end of the stage. Every later slice
stage, the slice views and so the whole top differed from there. The
second outcome is also that of the slice of ``top_route_6`` (record
repeat, section 2: 2d104de1, and the same ``final.odb``, ``final.def`` and
``final.v`` as ``top_route_14``), so the stage gives one of two results.

The top met the same command at the end of its detailed placement and
moved it to the start of its tree stage, where it repeated (record repeat,
section 3, 737fba8). Run there, after a stage's repairs, the command visits
the nets in the order of their memory addresses.

2 Change
========

2034018 runs ``optimize_mirroring`` at the start of the slice's tree stage
(in place of the end of detailed placement) and at the start of global
routing (in place of the end of the tree stage), each in a session that has
only read its input database.

3 Trial
=======

Two clones of the flow of 2034018 (its comments aside), each with the
synthesis, floorplan, power grid and global placement of ``top_route_14``
copied in, rebuilt the slice from detailed placement at 8 threads, ``a``
alone from 13:00 and ``b`` from 14:00 beside other runs:

=================== ========== ========== =====================
Output              a          b          ``top_route_14``
=================== ========== ========== =====================
5_detail_place.odb  d4b7bab3   d4b7bab3   f1328756
7_cts.odb           d4564840   d4564840   2d104de1
8_grt.odb           2b610439   2b610439   e0dff311
=================== ========== ========== =====================

(sha1, first eight digits). The mirroring at the start of the tree stage
turned 13,250 cells, one fewer than at the end of detailed placement before;
at the start of global routing 19,396, for 2.2% less wire length as before.
Clone ``a`` went on to the views and the slice's sign-off: SIGNOFF PASS
cc_slice, 28 passed, setup +10.0 ps and hold +10.9 ps (``top_route_14``:
+13.4 ps and +11.6 ps), 6,822.5 um2, 288,640 um of wire, 47,316 cells.
Stage times: detailed placement 63 s, tree 351 s, global routing 219 s,
detailed routing 1,134 s.

Two builds that agree show no more than that these two did: the old
placement of the command gave the same result in several builds too. Clone
``b`` was started on detailed routing too and stopped there at 14:41 to
free memory for other runs, so the routed slice was built once.

4 Third build
=============

Run ``top_route_15``, ``make signoff`` from a clean checkout of d2bbb9a
(the same flow with the comments of 2034018), built the slice a third time
from synthesis at 14:43. Its databases equal those of clone ``a`` through
the GDS stage: ``5_detail_place.odb`` d4b7bab3, ``7_cts.odb`` d4564840,
``8_grt.odb`` 2b610439, ``9_route.odb`` 6c4ebb52 and ``final.odb``
b0847a9d, and its slice sign-off gave the same figures (SIGNOFF PASS, 28
passed, setup +10.0 ps, hold +10.9 ps). Synthesis, floorplan, power grid
and global placement were its own, not copies, so the slice repeated from
the RTL to the GDS in two builds and through global routing in three.

5 Not done
==========

The top was built on this slice only in ``top_route_15``.
