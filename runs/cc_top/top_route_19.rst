.. ============================================================================
.. top_route_19.rst
.. make signoff --release of 35d63a8: the top laid out again with a fan-out
.. limit at stage 5, on the slice of top_route_18
.. ============================================================================

============
top_route_19
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in the clean clone
of run ``top_route_18`` (42351aa), fast-forwarded to c5b78d1 and started at
03:59 on 2026-12-29, then fast-forwarded to 35d63a8 at 04:01, while the
slice's sign-off was starting (the pending list that 35d63a8 removes had
no slice row). c5b78d1 sets a fan-out limit of 48 for
``repair_design`` at the top's stage 5 (``repair_max_fanout`` in
``flow/top/settings.tcl``); 35d63a8 removes ``tb/pending`` and adds run
records. The RTL, the SDC and the slice's flow are those of 42351aa, so the
slice's stamps matched and no slice stage reran: the slice is the one that
``top_route_18`` built from its clean clone. ``flow/top/settings.tcl`` is
an input of every top stage, so the whole top was built again, from
synthesis.

2 Slice
=======

The flow's figures are those of ``top_route_18`` (setup +13.5 ps at SS, hold
+28.7 ps at SS and +8.2 ps at FF, 48,311 cells, 0.9% SLVT cells). The
release sign-off beside the top flow (6 jobs, 03:59 to 04:13): **SIGNOFF
PASS cc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults**, with setup +13.49 ps and hold +8.19 ps.

3 Top stages
============

Stage times (s): synthesis 39, floorplan 14, power grid 16, placement 142,
repair and detailed placement 889, tree 518, global routing 98, detailed
routing 1,494, ECO round 1 1,237, round 2 1,170, round 3 1,329, report 109.
Global routing had no overflow, and every ECO route ended with 0 markers.

Setup at SS through the stages, beside ``top_route_18`` (ps, TNS in
brackets):

=========================== ================== ==================
Point                       top_route_18       top_route_19
=========================== ================== ==================
Placement, after repair     -39.8 (-1,145.0)   +39.6 (0.0)
After the tree              -72.1 (-3,111.2)   -11.1 (-190.3)
Global routing              -116.0 (-7,570.0)  -15.1 (-591.6)
Routed, before the ECO      -87.1 (-6,384.3)   -35.8 (-3,569.3)
ECO round 1, routed         -18.5 (-166.2)     -36.3 (-53.3)
ECO round 2, routed         -18.2 (-126.5)     -6.3 (-277.6)
Final report                -25.2 (-197.0)     0.0 (0.0)
=========================== ================== ==================

With the stream selects buffered as trees, the worst endpoints after the
tree and at global routing are the ingress pin registers
(``u_ingress/pin_desc``) and the north spine stage, the endpoints that the
ECO's rounds are written for. Round 3 took a hold buffer off 37 of the 302
endpoints inside its setup margin, all of them ``u_ingress/pin_desc``
registers, resized 625 cells and inserted 189 hold cells.

The final report (fresh SDC): setup 0.0 ps at SS (the lockup latches that
borrow time), hold +20.3 ps at SS and +9.6 ps at FF, 0 router markers,
53,601 top cells of 8,752.8 um2, 4.8% SLVT cells, 949,615 um of wire.
