.. ============================================================================
.. top_route_10.rst
.. ECO rounds of 5a40383 on the top stages of top_route_8 up to routing
.. ============================================================================

============
top_route_10
============

1 Run
=====

The run is ``make top`` (8 threads) in the clone and build folder of run
``top_route_9``, pulled to 5a40383, with the ECO databases of
``top_route_9`` deleted. The stages up to ``7_route`` are those of
``top_route_8`` (b0285b7), whose inputs are equal in content at 5a40383,
so make reran the three ECO rounds, the report and the GDS alone. It
started at 01:55. This is no clean-checkout run.

Against ``top_route_9`` (210d992), 5a40383 puts no clock delay ahead of
registers on the ports.

2 ECO rounds
============

Round times were 2,392 s (round 1) and 2,346 s (round 2). The ECO's own
figures on its extracted parasitics (ps); port skew is the largest distance
of a port register from the mean clock arrival of all registers.

====================== ============= ======== ============= ========== ========== ==========
Point                  Setup SS      Hold SS  Hold FF       Slice pins Port skew  Port skew
                       (TNS)                  (TNS)         SS spread  SS         FF
====================== ============= ======== ============= ========== ========== ==========
Routed, before the ECO -33.2 (-1230) -30.5    -31.1 (-2175) 61.9       66.4       57.5
After round 1          -45.3 (-72)   +16.4    -5.7 (-8.0)   37.4       22.0       20.2
After round 2          -7.3 (-59)    +14.8    -4.9 (-5.6)   33.0       20.1       18.8
After round 3           -6.7 (-7.3)   +14.9    -15.9 (-1676) 17.7       20.4       19.0
Final report            -0.6 (-0.6)   +14.9    +0.5 (0.0)    -          -          -
====================== ============= ======== ============= ========== ========== ==========

The "after" rows are read in the ECO round's own session, on the SDC that
the round read at its start; the final report (``8_report``) reads the SDC
afresh on the final database, as sign-off does (section 4).

Round 1 moved six late port leaves, put 14 delay buffers ahead of seven
slice clock pins, delayed 71 of the 124 registers that missed setup with
87 buffers, upsized 68 drivers, buffered 13 slow clock pins and inserted
697 hold buffers; its full route went from 17,191 markers to 0 in 8
passes. Round 2 found no late port leaf, put 6 delay buffers ahead of
slice pins, delayed 5 of 21 registers with 8 buffers and inserted 103 hold
buffers; its full route went from 17,187 markers to 0 in 8 passes.

Round 3 put 9 delay buffers ahead of seven slice clock pins, found no late
port leaf, delayed 10 of 34 registers with 10 buffers and inserted 458
hold buffers; on its own estimates FF hold was -4.1 ps before routing. Its
route of the changed nets stopped on DRT-1231 (``u_egress/g_queue[4].
g_entry[2].data[43]`` D pin) after two passes, and ``eco_retry.sh`` ran for
the first time after a real stop: the first retry destroyed the wires of
448 nets within 5 um of that pin and stopped on DRT-1231 at another egress
queue flop's SI pin, the second destroyed 740 nets around that one and
reached 0 markers. The make run ended at 04:24 with the GDS written.

3 What it left
==============

Against ``top_route_9``, port skew stayed at about 20 ps at both corners
through all three rounds, and the slice clock pins ended 17.7 ps apart at
SS. Setup ended at -6.7 ps, and FF hold at -15.9 ps with a TNS of
-1,676 ps, where round 3 had estimated -4.1 ps: the misses are the
input-pin registers of ``u_ingress`` (``ready[0]``, ``pin_valid[0]``,
``pin_older[3]`` and the ``pin_desc`` registers, -11 to -16 ps), whose
required times rose by about 13 ps while their data arrivals stayed. A
query of the databases after round 2 and after round 3 read the same
capture clocks (``ready[0]`` 507.6 and 507.7 ps at FF, ``pin_desc[45]``
507.1 and 507.2 ps) and the same mean register arrival (491.5 and 491.6
ps at FF). What moved is then the reference of the input budgets: the SDC
takes the register nearest the mean at every corner as the input delays'
reference pin, and its early and late clock arrivals, which carry the
derates without reconvergence credit, set the hold window of every
budgeted input. Which register it took in each database, and why round 3
changed it, was not traced in this session. No sign-off ran on this
layout.

4 The final report, read later
==============================

The run's own final report, ``reports/8_figures.json`` and
``8_hold_ff.rpt`` of the build folder, was read in the next session (it had
not been read when section 3 was written). It reads the SDC afresh on the
final database and its parasitics: setup -0.6 ps at SS (TNS -0.6 ps) on
``u_spine_north/q[450]``, hold +14.9 ps at SS and +0.5 ps at FF, the
worst on ``u_ingress/ready[0]``; ``pin_desc[45]`` reads +4.0 ps at FF
there, against -12.4 ps in round 3's after report. An OpenSTA session on
the final database and SPEF with the top SDC read once (script in the
analysis folder, not committed) gave the same +4.0 ps and +0.5 ps, and
named the reference that the SDC picked on the final layout:
``g_row[3].u_station/cfg_out[66]``, whose early clock arrival at FF is
461.0 ps, with no reconvergence credit against the input-pin registers.

So the -15.9 ps of section 3 is a figure of the round's session and not of
the layout: the round read the SDC, and with it picked its reference
register, before its clock edits and before its new route was extracted,
and its after report times the new parasitics against that register.
Which register that was is still not traced. The hold repair inside a
round works on the same early pick. Commit 6ec3501 therefore gives the
input-pin registers 15 ps of extra hold margin during each hold repair
(the 16 ps seen here), and the slice clock pins 5 ps, as clock uncertainty
on their clock pins, removed after the repair.

The setup miss of -0.6 ps is on the north spine stage, not on a port.

5 Hold cells by what they feed
==============================

The final database holds 7,789 cells named by the hold repair (``hold*``
and ``hold_mend*``). A script in the analysis folder (not committed)
followed each one's output through buffers and delay cells to its first
other load. The following table gives the count by that load.

================================================ =======
First load after the chain                       Cells
================================================ =======
Input-pin registers of ``u_ingress``             2,772
``ts_now`` pin registers of ``u_timestamp``      321
Scan inputs (SI) of scan flops                   1,548
Row station registers (from the slices)          961
Other registers                                  28
Logic gates                                      1,671
Nets with more than one load                     488
Slice input pins                                 2
================================================ =======

The budgeted input pins take 3,093 of them, about nine a pin. Their input
delays count from a reference register near the mean clock arrival whose
clock gets no reconvergence credit against the pin registers', so the 5%
derates of both clock paths (about 50 ps at FF) and the hold uncertainty
must be made up on each pin's data path, and the pin registers are clocked
about 25 ps after the mean as well.

``top_route_10.png`` is the final layout of this run (``make top`` writes
it as ``runs/cc_top/layout.png``).
