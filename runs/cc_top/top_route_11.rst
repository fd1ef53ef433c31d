.. ============================================================================
.. top_route_11.rst
.. Runs top_route_11 and top_route_12, stopped after the tree stage; incr1
.. ============================================================================

============
top_route_11
============

1 Run
=====

The run is ``make signoff`` of 6ec3501 in a new clone whose build folder
held the slice stages of ``top_route_8`` (b0285b7; the slice's inputs are
equal in content at 6ec3501, and make reran none of them). It started at
05:12 and was stopped at 06:10, while the top was in global routing.
This is no clean-checkout run.

Against ``top_route_10`` (5a40383), 6ec3501 takes ``ack*_valid`` into a pin
register with no logic ahead (design review C8) and gives each hold repair
of the top 15 ps of extra margin at the registers behind the budgeted
inputs and 5 ps at the slice clock pins, as clock uncertainty on their clock
pins.

2 What it showed
================

The slice's sign-off, which ``make signoff`` runs beside the top flow, ended
``SIGNOFF PASS cc_slice: 28 passed`` (setup +12.4 ps, hold +12.0 ps).

The top's tree stage (``logs/6_cts.log`` and ``reports/6_hold_setup.rpt``
of the build folder; ps, placement estimates):

=========================== ================ ================
Point                       top_route_8      top_route_11
=========================== ================ ================
After the tree, setup (TNS) -                -48.7 (-4,196)
After setup repair          -                0.0 (0.0)
Hold cells inserted         93 + 1,668       1,305 + 2,556
After hold repair, setup    -11.1 (-158)     -44.6 (-6,605)
After hold repair, hold     -7.4             +9.6
=========================== ================ ================

Every one of the worst 20 setup endpoints after the hold repair was an
input-pin register of ``u_ingress`` (``pin_desc[289]`` -44.6 ps to
``pin_desc[1]`` -32.8 ps). The cause is in how the margin was set, and was
found only after run ``top_route_12`` (section 4): a clock pin given a hold
uncertainty of its own loses the clock's setup uncertainty. On the final
database of ``top_route_10``, ``pin_desc[45]`` read 22.7 ps of setup at SS;
with ``set_clock_uncertainty -hold 8`` on its clock pin it read 54.7 ps,
and 22.7 ps again once ``-setup 32`` was set there too. The hold repair
therefore saw 32 ps more setup slack at every input-pin register and slice
clock pin than there is, and spent it on hold cells. The run was stopped.
32e27a0 set the input margin to 0 on the belief that the margin's size was
the cause, which section 4 disproved.

3 Trial incr1: round 1 routing only its changed nets
=====================================================

Round 1 of the ECO of fa4884c (the margins of 6ec3501) with
``7_eco_route.tcl`` changed to keep every wire but those of the changed
nets and of the scan-enable nets, as round 3 does, ran by hand with 4
threads on the routed top of ``top_route_10`` (``7_route``, the stages of
``top_route_8``). Its edits: 6 late port leaves moved, 14 slice delay
buffers, 71 late registers delayed with 87 buffers, 68 drivers upsized, 13
clock buffers, 928 hold buffers (697 in round 1 of ``top_route_10``);
1,729 changed nets and 276 scan-enable nets lost their wires.

Detailed routing started at 8,781 markers after its first pass and reached
0 after the seventh (537, 288, 9, 3, 3, 0), in 15 min 46 s; the whole round
took 1,789 s, against 2,392 s with 8 threads for round 1 of
``top_route_10``, which routed the whole top. No DRT-1231 stop.

Setup after the round read -38.3 ps (TNS -6,658 ps) in the round's own
session and -36.9 ps (TNS -6,224 ps) in a session that read the SDC afresh
on its database and SPEF (script in the analysis folder, not committed);
the worst endpoints are the input-pin registers of ``u_ingress`` again,
whose hold repair ran with no setup uncertainty, as in section 2. FF hold
read +3.1 ps in both. The trial says nothing about the slack of a route of
the changed nets alone, only about its markers and time. 32e27a0 routes
every round this way, with ``eco_retry.sh`` behind each round.

4 Run top_route_12
==================

``make signoff SIGNOFF_JOBS=7`` of 32e27a0 in a new clone whose build folder
held the slice stages of ``top_route_11``, started at 06:11. 32e27a0 sets
the input margin to 0, keeps 5 ps at the slice clock pins and routes every
ECO round's changed nets alone. The slice's sign-off beside the top flow
ended ``SIGNOFF PASS cc_slice: 28 passed`` again. The clone was pulled to
97dd807 at 06:55, which changed the top bench and documents only.

The tree stage (ps, placement estimates) was again far from
``top_route_8``:

=========================== ================ ================ ================
Point                       top_route_8      top_route_11     top_route_12
=========================== ================ ================ ================
After the tree, setup (TNS) -                -48.7 (-4,196)   -53.5 (-4,291)
Hold cells inserted         93 + 1,668       1,305 + 2,556    1,292 + 3,090
After hold repair, setup    -11.1 (-158)     -44.6 (-6,605)   -32.8 (-2,998)
After hold repair, hold     -7.4             +9.6             +9.5
=========================== ================ ================ ================

The worst setup endpoints were the input-pin registers of ``u_ingress``
again (``pin_desc[107]`` -32.7 ps). The run was stopped at 07:20, and
7581ba7 gave the slice clock pins no extra margin from the tree stage on.
Started again from the tree stage, it gave the same figures to the last
digit (1,292 and 3,090 hold cells, -32.75 ps), with no margin left at
either kind of pin but the pin uncertainties still set to the clock's hold
value. That pointed at the uncertainties themselves (section 2), and
8bffab6 sets none in the tree stage and the ECO rounds. The placement
stage, whose output was kept, still sets them; its hold repair times ideal
clocks, and it gave 859 and 352 hold cells and +38.7 ps of setup, against
842, 350 and +28.9 ps in ``top_route_8``.

Neither margin was judged at the tree stage before a full run, and the
first explanation of top_route_11 (the margin's size) was wrong.
