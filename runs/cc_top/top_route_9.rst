.. ============================================================================
.. top_route_9.rst
.. make signoff of 210d992 on the top stages of top_route_8 up to routing
.. ============================================================================

===========
top_route_9
===========

1 Run
=====

The run is ``make signoff`` (8 threads, ``SIGNOFF_JOBS`` 4) in a clone of
210d992 whose build folder held a copy of the slice and of the top stages up
to ``7_route`` of run ``top_route_8`` (b0285b7). The inputs of those stages
are equal in content at both commits, so make, which reruns a stage when
the content of its inputs changes, reran the three ECO rounds, the report,
the GDS and every sign-off step, and nothing before them. This is no
clean-checkout run. It started at 23:54:30.

The ECO of 210d992, against that of ``top_route_8``, in every round:

- balances the slice clock pins (``top_route_8``: round 1 alone);
- moves each leaf buffer whose port registers arrive more than 30 ps after
  the mean register arrival at SS to the input net of a nearby leaf near
  the mean (record ``cc_top/eco3_trial_3.rst``);
- delays the clocks of registers that miss setup with the steps rounded up,
  other registers up to 80 ps past the mean and, new in this commit,
  registers on the ports up to 30 ps past it;
- and in round 3 repairs setup before hold and routes only its changed nets
  and the scan-enable nets.

The slice's sign-off gave SIGNOFF PASS with 28 checks passed (00:20), the
same figures as in ``top_route_8``. The run was stopped at about 01:53, during the
top's sign-off, once the ECO's own figures (section 2) showed hold at FF
17.2 ps short: sign-off had passed ``size``, ``placement``, ``structure``,
``design``, ``grid``, ``parasitics`` and ``electrical`` by then.

2 ECO rounds
============

Round times were 2,649 s (round 1), 2,235 s (round 2) and about 24 minutes
(round 3, 01:16 to 01:40). The ECO's own figures on its extracted
parasitics (ps); port skew is the largest distance of a port register from
the mean clock arrival of all registers, as sign-off takes it.

====================== ============ ======== ============= ========== ========== ==========
Point                  Setup SS     Hold SS  Hold FF       Slice pins Port skew  Port skew
                       (TNS)                 (TNS)         SS spread  SS         FF
====================== ============ ======== ============= ========== ========== ==========
Routed, before the ECO -33.2 (-1230) -30.5   -31.1 (-2175) 61.9       66.4       57.5
After round 1          -39.7 (-52)  +17.2    -4.7 (-27)    36.8       30.8       28.4
After round 2          -5.6 (-13)   +13.8    -15.0 (-257)  31.6       48.5       38.2
After round 3          -3.7 (-7)    -1.6     -17.2 (-138)  26.1       50.9       40.9
====================== ============ ======== ============= ========== ========== ==========

Round 1 moved six leaves, delayed 110 of the 124 registers that missed
setup with 126 buffers, and inserted 699 hold buffers; its full route went
from 17,198 markers to 0 in 7 passes. Round 2 delayed 13 registers with 20
buffers and inserted 181 hold buffers; 17,173 markers to 0 in 5 passes.
Round 3 moved 12 of 34 late port leaves, removed four delay buffers that
were left without load, delayed 15 registers with 27 buffers, inserted 194
hold buffers and routed 276 nets from 3,816 markers to 0.

3 Cause and decision
====================

The hold misses after round 3 are the input-pin registers of ``u_ingress``
(``pin_desc[261]`` at -17.2 ps, ``ready[0]`` at -8.9 ps, 20 endpoints in
the round's report) and the timestamp register. Rounds 1 and 2 had put
clock delay ahead of port registers that missed setup, which 210d992 newly
allowed up to 30 ps past the mean. On the budgeted input pins the window
between setup and hold is narrow, and the hold repair, which puts no delay
cell on those pins, could not make the delay up. The delayed port registers
also took their skew from 30.8 ps after round 1 to 50.9 ps, against the
limit of 53.3 ps, and round 3 then moved some of their own delay buffers
as late leaves.

Commit 5a40383 leaves registers on the ports out of the clock delays again
and keeps the rest of 210d992. Its ECO rounds were run next on the same
stages as run ``top_route_10``.

4 Picture
=========

``top_route_9.png`` is the final layout of this run (``make top`` writes it
as ``runs/cc_top/layout.png``).
