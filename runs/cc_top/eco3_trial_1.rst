.. ============================================================================
.. eco3_trial_1.rst
.. ECO round 3 with a route of the changed nets alone
.. ============================================================================

============
eco3_trial_1
============

1 Run
=====

Round 3 of the ECO repairs hold alone on the routed and extracted top. In
the committed flow it then destroys the wires of every signal net and routes
the whole top again from the kept guides, which moves the wires that the
repair was sized on. Run ``eco3_trial_1`` routes only the nets that the round
changed, together with the scan-enable nets (section 2), and keeps every
other wire.

Both runs below started from the database and parasitics of run
``top_route_7`` after ECO round 2 (``7_eco_2.odb``, ``7_eco_2.spef``). They
were run by hand in a clone, one after the other, with ``openroad -threads
4`` and the thread count of ``settings.tcl`` lowered to 4 for these runs
alone, beside an 8-thread ``make signoff`` in another folder. Run
``eco3_full_1`` is round 3 as committed (full reroute). The hold repair is
the same in both runs. It found 23 endpoints with hold violations, inserted
20 hold buffers and mended none of the 2 endpoints left inside the margin,
because neither had 40 ps of setup to spare.

2 Cause and fix
===============

A worker of the detailed router attaches a pin to a net when a wire of that
net ends or drops a via on the pin's shape inside the worker. It then takes
the pin's access points that lie in the worker and stops with DRT-1231 when
there are none. Access points are computed again in every session. A full
reroute only holds wires that the same session laid at its own access
points, so it has not met the case. A kept wire from an
earlier session can touch a pin where the new session has no access point,
and the stop then depends on where the worker boundary falls. The SE pin of
the SDFH scan flops carries an M2 strap on which routing can land anywhere,
and both earlier stops were on such pins (``u_ingress/pin_desc[211]`` and
``u_egress/g_queue[7].g_entry[3].data[80]``).

Round 3 now destroys the wires of the changed nets and of every net on an SE
pin of a scan flop, and keeps all others. The scan-enable nets are constant
in functional mode, in which the repair times hold, so no wire that the
repair saw is moved. Rounds 1 and 2 still route the whole top again.

A stop on DRT-1231 is still caught. The database is written before detailed
routing, and the session ends with an error. ``eco_retry.sh`` then reads the
named pin from the log and runs ``7_eco_route.tcl`` in a new session on that
database, with the wires of the pin's net and of every net on a cell within
5 um of its cell destroyed (``eco_retry_radius``). A retry also destroys any
scan-enable wire that the database holds. It retries at most 3 times
(``eco_retries``) and fails if the same pin stops a retry again. A route
that ends with markers writes ``<output>_markers.odb`` and fails, and no
``<output>.odb`` is written.

3 Results
=========

The round's figures on extracted parasitics are listed in the following
table, with those of round 2 (run ``top_route_7``) and those that round 3
read after its repair and before routing.

============================ ================ ================ ================ ================
Figure                       Round 2, after   Round 3, repair  eco3_trial_1     eco3_full_1
============================ ================ ================ ================ ================
Setup WNS (TNS), SS          -8.8 (-47.2)     -8.8 (-41.5)     -9.2 (-41.7)     -9.6 (-60.2)
Hold WNS, SS                 +17.6            +17.6            +17.6            +18.0
Hold WNS (TNS), FF           +2.4             -0.0 (-0.0)      -0.1 (-0.1)      -2.5 (-2.5)
Port registers, spread SS    50.0             50.0             49.9             49.3
Port registers, spread FF    37.4             37.4             37.4             36.7
Slice clock spread, SS       31.5             31.5             31.4             31.0
Nets destroyed before route  all (53,411)     n.a.             296              all (53,658)
Markers per pass             17,283 to 0 in   n.a.             3,560, 392,      17,488, 2,753,
                             8 passes                          125, 0           1,872, 56, 8,
                                                                                6, 6, 0
DRT-1231                     none             n.a.             none             none
============================ ================ ================ ================ ================

All figures are in ps. The worst hold endpoint at FF is
``u_ingress/ready[0]`` in every column of round 3. The repair could not
improve it, and the kept wires leave it at -0.1 ps against -0.0 ps before
routing. The full reroute moved the clock arrival at that flop by 2.4 ps
and left it at -2.5 ps. Round 3 read the database of round 2 at -0.0 ps and
TNS -41.5 ps, where round 2 had reported +2.4 ps and -47.2 ps at its end on
the same parasitics. That difference was not traced.

The 296 nets of run ``eco3_trial_1`` are the 20 changed nets and the 276
scan-enable nets, which the log counts apart. The 20 new nets of the hold
buffers had no wires before the route. The port and slice figures of the
repair's column were read before the repair, which changed no clock net.

The step times in minutes are given in the following table.

============================ ============= =============
Step                         eco3_trial_1  eco3_full_1
============================ ============= =============
Reports, repair, placement   2.9           2.7
Pin access                   7.8           7.1
Track assignment             0.8           0.7
Detailed routing passes      21.7          44.7
Writes, extraction, reports  1.3           1.5
Whole round                  34.6          56.6
============================ ============= =============

The first pass of ``eco3_trial_1`` took 10.7 minutes against 16.9 minutes
in ``eco3_full_1``, because the router still visits every worker of the die.
Most of the time is saved in the later passes.

4 Report lines
==============

Run ``eco3_trial_1``::

    [INFO RSZ-0046] Found 23 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 0 of 2 hold endpoints inside the margin mended with HB2xp67_ASAP7_75t_L
    eco: 0 slice delay buffers, 20 new cells, 20 routed nets changed
    eco: wires of 276 routed signal nets destroyed, guides kept
    [INFO DRT-0199]   Number of violations = 3560.
    [INFO DRT-0199]   Number of violations = 392.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed routing ended with 0 markers
    after
      ss max slack -9.2 ps, tns -41.7 ps
      ss min slack 17.6 ps, tns 0.0 ps
      ff min slack -0.1 ps, tns -0.1 ps

Run ``eco3_full_1``::

    eco: wires of all 53658 routed signal nets destroyed, guides kept
    after
      ss max slack -9.6 ps, tns -60.2 ps
      ss min slack 18.0 ps, tns 0.0 ps
      ff min slack -2.5 ps, tns -2.5 ps

5 Retry path
============

The retry path was run twice on the routed database of ``eco3_trial_1``,
copied as the database before routing, with a log naming the SE pin of
``u_egress/g_queue[7].g_entry[3].data[80]``. Each retry destroyed the wires
of 834 nets within 5 um of that flop.

Run ``eco3_retry_test`` kept the scan-enable wires that ``eco3_trial_1`` had
laid. Its first pass stopped on another SE pin after 4 minutes, which is the
case of section 2 with the session of ``eco3_trial_1`` as the earlier one::

    eco: retry around u_egress\/g_queue\[7\].g_entry\[3\].data\[80\]$_DFF_P_/SE, wires of 834 nets within 5.0 um destroyed
    [ERROR DRT-1231] Pin u_egress\/g_queue\[7\].g_entry\[5\].data\[43\]$_DFF_P_/SE does not have access point

The second retry that ``eco_retry.sh`` then started was stopped
after 25 seconds, and the retry was changed to destroy
the scan-enable wires as well. Run ``eco3_retry_test_2`` then destroyed 264
more nets and routed with no DRT-1231, from 4,593 markers to 0 in 6 passes
(23.9 minutes, 33.4 minutes for the session). ``eco_retry.sh`` ended with
status 0. Its own figures were read with ideal clocks, because the retry
session read the SDC before ``::clock_tree_built`` was set. The retry now
reads the SDC again after setting it, and that change was not run. Read
again on the database and parasitics of ``eco3_retry_test_2`` with
propagated clocks, setup is -10.7 ps (TNS -38.5 ps) at SS and hold +17.6 ps
at SS and -0.1 ps at FF, with port-register spreads of 49.9 and 37.4 ps and
a slice clock spread of 31.4 ps at SS.

6 Not run or not checked
========================

The mechanism in section 2 was read from the router's source. The stop of
``eco3_retry_test`` and the clean routes of ``eco3_trial_1`` and
``eco3_retry_test_2`` agree with it, but three routes do not prove that
DRT-1231 cannot return on another pin with an M2 shape (SDFHx1 D and SI,
the clock gates, FAx1, XOR2x1 and XNOR2x1 among others). The retry has not
started from a real stop of round 3, and no second retry ran to its end, so
the loop bound and the test for a repeated pin in ``eco_retry.sh`` were not
exercised.

Sign-off, flat timing, shift-mode timing of the rerouted scan-enable nets,
the target checks and the scan simulation were not run on any of these
databases. ``make`` was not used, so the recipes in ``top.mk`` ran only as
the same commands by hand. Rounds 1 and 2 were not run with the changed
scripts, and no clean-checkout run has used them.

7 Second trial on top_route_8
=============================

Run ``eco3_trial_2`` ran round 3 of db8c657, unchanged but for a thread
count of 4, on the database of ``top_route_8`` after ECO round 2, in a
clone of its own (21:18 to 21:55). It needed no retry. Its route of 276 nets
went from 3,518 markers to 0 in 4 passes. The following table sets it
against round 3 of ``top_route_8`` itself, which routed the whole top again
(ps, extracted parasitics).

============================ ================ ================ ================
Figure                       Round 2, after   top_route_8      eco3_trial_2
                                              round 3, full    round 3, changed
                                              reroute          nets
============================ ================ ================ ================
Setup WNS (TNS), SS          -11.9 (-167.2)   -15.2 (-61.1)    -12.5 (-166.8)
Hold WNS, SS                 +10.0            +17.1            +14.3
Hold WNS, FF                 -1.8             +2.0             +0.1
Slice clock spread, SS       29.5             30.5             29.6
Port registers, spread SS    63.3             64.3             63.3
============================ ================ ================ ================

The repair itself read -11.9 ps of setup and 0.0 ps of hold at FF, and the
route of the changed nets kept both within 0.6 ps. The full reroute of
``top_route_8`` ended 3.3 ps worse in setup WNS and better in setup TNS and
FF hold, so it moved the result by several ps each way. Sign-off was not
run on ``eco3_trial_2``.
