.. ============================================================================
.. top_route_4.rst
.. make signoff from a clean checkout, and the trials on top_route_3 before it
.. ============================================================================

===========
top_route_4
===========

1 Trials on the layout of top_route_3
=====================================

Three changes were judged on the saved databases of ``top_route_3`` before
the clean-checkout run.

IR drop. The final DEF of ``top_route_3`` with only its M8 and M9 straps
widened from 1.6 to 2.0 um (same vias), read back into a database, gave in
``signoff run --only ir``::

    drop/VDD pass 1.2933 % (at most 2), 9.05 mV at g_row[3].u_station/cell248 (207.738, 760.05)
    drop/VSS pass 1.3166 % (at most 2), 9.22 mV at clkbuf_leaf_157_core_clk_regs (149.742, 764.64)

against 2.03% and 1.69% as built. The straps are now 2.0 um, the widest M8
wire of the kit (f57843e).

ECO round 2 on ``7_eco_1`` (6 threads, outside the flow's build folder),
with the flow's own extracted parasitics:

============================== ============== ============== ==============
Figure                         top_route_3    trial 1        trial 2
============================== ============== ============== ==============
Steps added                    none           slew upsizing  and clock
                                              (20% margin),  delay ahead of
                                              slow clock     late registers,
                                              pins           40% margin
Setup WNS / TNS, SS            -61.2 / n.a.   -63.2 / -2,661 -29.8 / -406
Hold WNS, FF                   0.0            -2.6           -2.6
Drivers over 320 ps, SS        5              4              0
Register clock pins over 60 ps 2 (at TT)      0              0
Detailed routing               0 markers      0 markers      0 markers
============================== ============== ============== ==============

Trial 1 listed its drivers before the repair, and the router's detours in
round 2 then pushed other nets over: ``g_row[3].u_station/cell320`` drove
15.2 fF at 213 ps after round 1 and 27.0 fF at 368 ps after round 2. Trial 2
upsizes every driver over 60% of the limit. Its clock delay step found
room for 106 of the 160 registers that missed setup::

    late registers: 106 of 160 missing setup delayed by 130 buffers (mean arrival 795.5 ps)

2 Run
=====

The run is ``make signoff`` in a fresh clone of 201f985 (8 threads,
``SIGNOFF_JOBS=8``, an empty HOME), started at 18:53 and stopped by its own
failures at 20:31 after 5,916 s:

================= ================================================ =========
Step              Result                                           Time
================= ================================================ =========
signoff-slice     SIGNOFF FAIL, 27 passed; clocks 81.6 ps at TT    31 min
signoff-top       stopped in ECO round 1 on DRT-1231               64 min
targets, scan,    failed: no final top database                    1 min
flat-timing
================= ================================================ =========

The slice flow of 201f985 gave the slow clock pins of a net one buffer at
their centre, which stood where the leaf buffer stood, so the slice's TT
clock-pin slew stayed at 81.6 ps on 16 pins. c6a38d1 buffers them by 30 um
square; ``slice_route_5`` is that slice (SIGNOFF PASS).

The top stages of the clean checkout took 27 s (synthesis), 7 s, 9 s, 93 s,
406 s (repair), 929 s (trees and repair), 62 s (global routing) and
1,327 s (detailed routing). Detailed routing ended with 0 violations after
8 passes (20,912, 3,745, 3,117, 115, 14, 3, 3, 0). Global routing had no
overflow (15.0% of the resources used, 1,056,956 um).

================================ =====================
Figure (flow's own, SS)          top_route_4
================================ =====================
Setup, global route              -73.0 ps (TNS -7,402)
Hold, global route               -8.1 ps
Setup, routed, before the ECO    -106.5 ps (TNS -11,705)
Hold, routed, SS / FF            -31.1 / -26.1 ps
Slice clock pins, SS             409.5 to 454.2 ps
Slice clock pins, FF             278.6 to 292.4 ps
================================ =====================

The routed setup is 24 ps worse than that of ``top_route_3`` (-82.4 ps),
which ran its placement repair and tree stage on the SDC before the
``scan_in`` exception (``top_route_3.rst``, section 1).

3 The ECO stop
==============

ECO round 1 put 9 delay buffers ahead of the slice clock pins, delayed 295
of the 396 registers that missed setup with 455 buffers, upsized 451
drivers and buffered 4 slow clock pins::

    late registers: 295 of 396 missing setup delayed by 455 buffers (mean arrival 792.1 ps)
    eco: 9 slice delay buffers, 2078 new cells, 2665 routed nets unrouted
    [ERROR DRT-1231] Pin u_ingress\/pin_desc\[211\]$_DFF_P_/SE does not have access point

The router stopped in its fourth pass. The fix c2f6d6b keeps one free site
on either side of every moved cell and leaves scan flops at their size.
``make signoff-top`` was run again in the same clone on that commit (branch
``eco_fix``, merged as a7c761c); it rebuilt only the ECO stage, legalised
2,314 cells with the padding, and stopped on the same pin after four
passes (13,448, 592, 376, 29 violations)::

    eco: 9 slice delay buffers, 1811 new cells, 2283 routed nets unrouted
    [ERROR DRT-1231] Pin u_ingress\/pin_desc\[211\]$_DFF_P_/SE does not have access point

The flop sits in the dense pin-register block of the foot, between two
tap cells and an abutting hold buffer, and was not moved by the ECO: the
database written after the ECO's legalisation shows the same cells around
it as ``7_route``, except the fill, which the ECO takes out and places
afresh. Fresh fill put a DECAPx1 in the row above the flop where the routed
input had a plain filler, but a try that refilled with plain fillers only
(no decaps) gave the same violation counts in the first three passes
(13,448, 592, 376), 17 in the fourth, and the same error, so the fill is
not the cause. The trials of section 1 ran the same steps in round 2
without the error. A third try cleared the pin access stored in the
database (``clearPinAccess`` on every master pin, ``clearPrefAccessPoints``
on every instance pin) before detailed routing; the router computed the
same 473 unique instance patterns, gave 13,448, 592, 376 and 29 violations
and stopped on the same pin. The cause is not known. None of the three tries
was committed.

A try that puts the input's fill back wherever no moved cell stands, before
``filler_placement`` fills the rest, failed in legalisation:
``filler_placement`` does not see existing fill and placed 192,562 cells
over the 188,434 put back (DPL-0033, 192,019 overlaps). It was not
committed. No final top database, sign-off, target
check, scan simulation or flat timing came from this run. The picture
``top_route_4.png`` is the routed database before the ECO.
