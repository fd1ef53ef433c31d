.. ============================================================================
.. top_route_6.rst
.. make signoff from a clean checkout of a42dcce, every step
.. ============================================================================

===========
top_route_6
===========

1 Run
=====

The run is ``make signoff`` in a fresh clone of a42dcce (8 threads,
``SIGNOFF_JOBS`` 4), started at 03:40:51 on a newly booted machine. It ended at 09:37:47 after
356m57s with its own last line::

    make signoff: failed: signoff-top flat-timing

The flow is that of ``top_route_5`` (43d2ea1); a42dcce changed only the target step
of ``make signoff``. The two runs did not give the same top: detailed
routing of ``7_route`` here started from 21,066 violations against 20,197,
so the tops part before routing.

The steps, with the times read off their outputs:

================= =================================================== ==============
Step              Result                                              Time
================= =================================================== ==============
signoff-slice     slice flow to GDS, views; SIGNOFF PASS, 28 passed   03:41 to 04:32
signoff-top       top flow to GDS (04:32 to 07:09); SIGNOFF FAIL,     04:32 to 09:09
                  25 passed (section 2)
targets-signoff   every target check passed (section 3)               09:09 to 09:15
scan              SCAN PASS: slice 8 chains, 7,573 flops (Verilator   09:15 to 09:21
                  and Icarus); top 16 chains, 70,777 flops
flat-timing       failed: func setup -17.68 ps at SS, hold -6.39 ps   09:21 to 09:38
                  at FF (section 3)
================= =================================================== ==============

Two steps were also run by hand in the same clone while the top's sign-off
ran, to have their figures earlier: ``make scan-top`` on the final top
database (07:08 to 07:17, SCAN PASS on 16 chains and 70,777 flops) and
``make flat-timing`` into a folder of its own (07:38 to 07:57). The scan
run by hand used the work folder of ``make scan``, which then wrote the
netlists again, found them unchanged, kept the Verilator build and reran
the trace and the simulation; the flat run by hand wrote only to its own
folder.

Slice. The slice equals that of ``top_route_5`` and ``slice_route_5``:
SIGNOFF PASS with 28 checks passed, setup +13.4 ps (func, SS), hold +11.6 ps
(FF), power 42.93 mW, 37,868 cells synthesised, 47,312 placed, no router
violation.

Top stage times (s), the stage's own ``time``: synthesis 41.8, floorplan
11.5, power grid 14.2, placement 106.7, repair and detailed placement 758.8,
trees and repair 915.5, global routing 85.0, detailed routing 2,009.2, ECO
round 1 2,808.1, ECO round 2 2,514.5, report 125.7. The stages up to
routing took 24 to 45% longer than in ``top_route_5`` on the machine before.
ECO round 1 ran for its first 33 minutes beside a 6-thread ECO trial, which
was then stopped (section 4), and round 2 beside a trial of the CI run.

Global routing had no overflow: 14.97% of the resources, 1,053,766 um, at
setup -73.3 ps (TNS -8,480) and hold -16.4 ps. Detailed routing gave no
DRT-1231:

============== ==============================================
Routing        Violations per pass
============== ==============================================
7_route        21,066, 3,924, 2,845, 110, 33, 1, 1, 0
ECO round 1    21,630, 3,652, 2,556, 141, 17, 10, 2, 0
ECO round 2    21,769, 3,698, 2,717, 178, 7, 0
============== ==============================================

The flow's own figures on its extracted parasitics (``7_eco.tcl`` and
``8_report.tcl`` logs):

============================ ================== ================ ===============
Figure                       Before the ECO     After round 1    After round 2
============================ ================== ================ ===============
Setup WNS (TNS), SS          -110.0 (-21,927)   -21.7 (-670)     -15.3 (-398)
Hold, SS / FF                -16.5 / -22.0      +15.5 / -7.1     +13.5 / -6.4
Slice clock pins, SS         434.0 to 499.7     508.8 to 532.2   499.0 to 523.6
Slice clock pins, FF         296.3 to 327.6     335.6 to 356.6   327.7 to 350.6
============================ ================== ================ ===============

Round 1 put 16 delay buffers ahead of 7 slice clock pins, delayed 442 of
the 577 registers that missed setup with 668 buffers, upsized 256 drivers,
buffered 2 slow clock pins and inserted 1,254 hold buffers (RSZ-0064: not
all hold checks within the 10 ps margin); 2,067 new cells. Round 2 delayed
28 of 111 late registers by one buffer each, upsized 37 drivers and inserted
293 hold buffers (RSZ-0064 again); 484 new cells. The report stage read
setup -16.4 ps (TNS -490.9) at SS, hold -6.4 ps at FF, 63,063 cells, 10,193
registers, 9,152.1 um2 of cells and 946,402 um of wire.

2 Sign-off of the top
=====================

``signoff run signoff/cc_top.toml`` on the final layout (started at about
07:08, 2 h in all, the ``drc`` check alone 7,098 s) gave::

    SIGNOFF FAIL cc_top (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt

Passed: design, bench (16 of 16), coverage, mutants, gatesim (24 of 24),
size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0
violations, 0 opens of 63,638 signal nets), power (371.4 mW), drc (258 rules
on 555 of the die's 2,772 windows, 0 judged markers), lvs, corners,
parasitics, sdc, constrained, exceptions, levels, goals and faults (2 of 2).
The items that failed:

- ``ir`` passed both drops (VDD 1.844%, 12.9 mV at ``u_slice4``; VSS 1.889%,
  13.2 mV at ``g_row[3].u_station/cell321``) and failed only on the pending
  row of ``top_route_3``, which no longer had a miss under it; the row is
  removed.
- ``record``: the figures moved from those recorded for ``top_route_3``
  (exceptions 14 to 13, excepted endpoints 1,216 to 1,201, setup slack
  -66.1 to -18.4 ps). The cc_top rows of ``runs/signoff.csv`` were renewed
  from this layout by ``signoff run signoff/cc_top.toml --only
  size,bench,power,routing,sdc,exceptions,slack --record`` and ``--only
  placement,constrained --record``, each with an ``--out`` of its own.
- ``slack`` (open): setup -18.4 ps at func/SS, ``upd0_ready`` to
  ``u_egress/out_data[185]``, 135 of 22,989 endpoints, 709.4 ps in all; hold
  -6.4 ps at FF in func and shift, ``u_counters/count[105]`` QN to the SI of
  ``u_counters/count[103]``, 5 of 22,844 endpoints, 13.4 ps in all.
- ``clocks`` (open): port skew of ``core_clk`` at func/SS 61.6 ps against
  53.3 ps (``u_ingress/pin_desc[272]`` at 877.1 ps, mean 815.6 ps, 20 of 645
  port registers); TT and FF pass (48.0 and 40.5 ps), the TT clock-pin slew
  passes (52.5 ps, 60 ps allowed). In the sign-off netlist the clock of
  ``u_ingress/pin_desc[272]`` passes three delay buffers of ECO round 1
  (``core_clk_skew_1_*``) after its leaf buffer.
- ``electrical`` (open): one pin over the slew limit at SS in func and
  shift, the D pin of ``g_row[3].u_station/south_upd_data[157]`` at 0.361 ns
  against 0.32 ns.

The worst setup path, from the sign-off report of func/SS: ``upd0_ready``
arrives 480 ps after the reference register's clock (867.8 ps), fans out
through a wire buffer, two rebuffers and five ``load_slew`` buffers into the
output-data select of the egress unit, and reaches the D pin of
``u_egress/out_data[185]`` at 1,830.2 ps. That register's clock arrives at
802.5 ps, after two ECO delay buffers, 65 ps before the reference, so the
path loses that much against the input budget.

3 Target checks, scan and flat timing
=====================================

``make targets-signoff`` read sign-off's SS and FF parasitics of both
levels. Every check passed: SLVT share 0.56% in the slice and 2.87% in the
top, slice utilisation 51.51%, row channels 4.05 um, the slice's 435 signal
ports on its east edge, the top's pin window 115.8 um, macro and slice
orientations, clock spread at the eight slices 23.8 ps at SS and at FF
(insertion 888.3 ps at SS), and the clock slew reported without a limit
(127.7 ps at the slice's SRAM clock pins, 117.9 ps in the top at SS).

``make scan`` traced 8 chains and 7,573 flops in the slice and 16 chains
and 70,777 flops in the top, with no structural failure, and flushed the
patterns through them (1,894 and 10,774 shift cycles)::

    SCAN PASS: 8 chains, 7573 flops
    SCAN PASS: 16 chains, 70777 flops

``make flat-timing`` linked the top's final netlist with all eight slice
instances and read each level's extracted SPEF from the sign-off runs:

================ ============================ ============================
Mode, corner     Setup WNS (TNS), ps          Hold WNS (TNS), ps
================ ============================ ============================
func, SS         -17.68 (-622.84)             +13.53
func, FF         +141.14                      -6.39 (-6.62)
shift, SS        +4,036.90                    +13.53
shift, FF        +4,310.54                    -6.39 (-6.62)
================ ============================ ============================

The misses are the top's own paths of section 2 (the worst hold endpoint
is the SI of ``u_counters/count[103]``, then ``u_ingress/pin_desc[271]`` at
-0.23 ps). Every slice port meets in every mode and corner, with the least
hold slack at a slice's ``scan_out`` (15.4 ps at FF) and the least setup
slack at ``ack_credit`` of ``u_slice6`` (239.2 ps at SS), so the slice
budgets of the one rebudget stand.

4 Port-skew trial, stopped
==========================

The ECO caps the clock delay of a late register at 40 ps after the mean
arrival of all ``core_clk`` registers; sign-off holds each register on a
port path within 5% of the period (53.3 ps) of the mean of those registers
alone. A change that also caps the registers on port paths against their
own mean (found as the endpoints of paths from the data inputs and the
startpoints of paths to the outputs) was run on a copy of this run's
``7_route`` with 6 threads. It counted 646 port registers at a mean arrival
of 802.0 ps (latest 824.8 ps) before round 1, and delayed 442 of 577 late
registers with 645 buffers against the flow's 668. It ran beside the run's
own ECO round 1, whose first three detailed routing passes took 11 to 22%
longer than those of ``7_route``,
and was stopped in its first detailed routing so that the run would end in
time. It gave no figure after routing, and the change is not in the flow.
