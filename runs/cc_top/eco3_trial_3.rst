.. ============================================================================
.. eco3_trial_3.rst
.. ECO round 3 with port-register leaf moves, on the database of top_route_8
.. ============================================================================

============
eco3_trial_3
============

1 Run
=====

Sign-off of run ``top_route_8`` failed the top on two counts: setup
-15.2 ps at func/SS into ``u_spine_north/q[436]``, and port skew 67.9 ps at
SS against 53.3 ps (record ``cc_top/top_route_8.rst``). Run
``eco3_trial_3`` ran the ECO's round 3 of the flow of 5982ed0 by hand on
that run's database and parasitics after round 2 (``7_eco_2.odb``,
``7_eco_2.spef``), with ``openroad -threads 4`` and the thread count of
``settings.tcl`` lowered to 4 for this run alone, beside an 8-thread run in
another folder. It took 2,228 s.

Round 3 of 5982ed0 differs from that of ``top_route_8`` in four ways:

- it moves each leaf buffer whose port registers arrive more than 30 ps
  after the mean clock arrival of all registers at SS to the input net of
  the nearest leaf buffer within 40 um whose registers arrive within 15 ps
  of that mean (``balance_port_leaves``);
- it delays the clocks of registers that miss setup, as rounds 1 and 2 do,
  with the number of 20 ps steps rounded up rather than down;
- it repairs setup before hold;
- it routes only the nets it changed and the scan-enable nets (db8c657),
  where ``top_route_8`` routed the whole top again.

2 Cause of the port skew
========================

The latest port registers of ``top_route_8`` were flops of the egress
output buffer (``u_egress/out_entry``) on five leaf buffers of the
register tree. The tree fed each of those leaves from a branch far off,
and the leaf itself took up to 103 ps (``clkbuf_leaf_304_core_clk_regs``,
14 flops at 844.9 ps), while leaves 1 to 3 um away drove their registers at
790 ps. A query of that database (leaf buffer, fanout, arrivals of its port
registers at SS) read::

    clkbuf_leaf_303_core_clk_regs/Y  BUFx8  fanout 13  791.0..792.0
    clkbuf_leaf_304_core_clk_regs/Y  BUFx8  fanout 14  844.9..845.6
    clkbuf_leaf_305_core_clk_regs/Y  BUFx8  fanout 14  790.8..791.5

None of them is behind a clock gate; the record of ``top_route_8`` said
otherwise, which was wrong.

3 Result
========

The ECO's own figures on extracted parasitics (ps). Port skew is the
largest distance of a port register from the mean clock arrival of all
registers, as sign-off takes it.

==================== ============ ======== ======== ============ ============ ==========
Point                Setup SS     Hold SS  Hold FF  Slice pins   Port skew    Port skew
                     (TNS)                          SS spread    SS           FF
==================== ============ ======== ======== ============ ============ ==========
Before (round 2)     -11.9 (-157) +10.0    -0.6     29.5         67.8         58.0
After                -10.3 (-65)  +14.1    +1.1     29.5         31.0         24.3
==================== ============ ======== ======== ============ ============ ==========

The round moved all five late leaves (to leaves 2.6 to 9.9 um away whose
registers arrived at 763 to 791 ps), delayed 12 of the 38 registers that
missed setup by one buffer each, inserted 85 hold buffers and routed 276
nets from 3,723 markers to 0 in 4 passes.

4 What it left
==============

The worst endpoints after the round were the row 1 station's
``slice_ack_desc`` registers (-10.3 ps at ``slice_ack_desc[310]``), from
``u_ingress/skid_count[1]``. Their clocks already arrived 25 ps after the
mean from a delay buffer of round 1, and the bound of 40 ps past the mean
kept them from another step, while the paths after them had 650 ps to
spare. The input-pin register ``u_ingress/ready[0]`` (-1.9 ps) is a port
register, which the flow never delayed. The flow of 210d992 lets a port
register take delay up to 30 ps past the mean (``eco_port_late``) and any
other register up to 80 ps (``eco_late_cap``), and balances the slice
clock pins in every round (1e194f9).

5 eco3_trial_4
==============

Run ``eco3_trial_4`` ran round 3 of 210d992 in the same way on the same
database (2,534 s at 4 threads). Against ``eco3_trial_3`` it balances the
slice clock pins in round 3 too, lets port registers take clock delay up
to 30 ps past the mean and other registers up to 80 ps.

==================== ============ ======== ======== ============ ============ ==========
Point                Setup SS     Hold SS  Hold FF  Slice pins   Port skew    Port skew
                     (TNS)                          SS spread    SS           FF
==================== ============ ======== ======== ============ ============ ==========
Before (round 2)     -11.9 (-157) +10.0    -0.6     29.5         67.8         58.0
After                -1.7 (-3.1)  +14.1    +1.2     22.2         31.1         24.3
==================== ============ ======== ======== ============ ============ ==========

The round put one delay buffer ahead of four slice clock pins, moved the
same five leaves, delayed 26 of the 40 registers that missed setup,
inserted 92 hold buffers and routed 276 nets from 3,676 markers to 0 in 6
passes. Its setup repair found no endpoint to repair on its own estimates.

The misses left are six input-pin registers of ``u_ingress`` (-1.9 ps at
``ready[0]`` from ``ack0_valid``, -0.8 to -0.1 ps at ``pin_desc``). A query
of the routed result read their paths: the input budget of 693 ps counts
from the reference register's late clock (828.7 ps) while the capture clock
is taken early (737.5 ps), and the rest of the cycle goes to up to ten
``BUFx2`` hold buffers that the flow put on the pin for hold at FF. Their
clocks arrive 11 ps after the mean, so the bound of 30 ps left less than
one 20 ps step of room.

6 Sign-off of eco3_trial_4
==========================

The final database of ``eco3_trial_4`` was signed off by hand in a clone of
5a40383 whose build folder held the slice and the top of ``top_route_8``
with the final database, DEF, netlist and parasitics of ``eco3_trial_4``
in place of its own: ``make top-gds`` streamed its GDS (with the ECO
databases marked old, so that make did not rebuild them), then
``signoff run signoff/cc_top.toml -j 4`` from 01:56:40, and ``make
targets-signoff`` and ``make flat-timing`` on that run's parasitics beside
it, with the slice's sign-off folder of ``top_route_8``. The database comes
from rounds 1 and 2 of b0285b7 and round 3 of 210d992, so no one commit
builds it; it shows where the flow stands, and no clean-checkout result
stands behind it.

Verdicts of the sign-off checks (drc in section 7):

- ``slack`` OPEN, 27 of 30 items: setup -0.62 ps at func/SS on one endpoint
  (``ack0_valid`` into ``u_ingress/ready[0]``), hold -2.14 ps at FF in func
  and shift on two endpoints (``ready[0]`` and ``pin_valid[0]`` at -0.7 ps,
  TNS -2.85 ps).
- ``clocks`` FAIL on one item only: nothing fails any more under the
  pending row ``cc_top:clocks``, which sign-off then asks to remove. Port
  skew, clock slew and the tree pass at every corner.
- Every other check run so far passed: size, placement, structure, design,
  grid, equiv, macros, crossings, power, parasitics, electrical, corners,
  lvs, coverage, routing, rtl, exceptions, constrained, sdc, bench, ir,
  gatesim and mutants.

``make targets-signoff`` passed every target: slice clock spread 23.2 ps
at SS (limit 30), insertion 895.6 ps, top clock slew 207.3 ps, SLVT 2.44%
(top) and 0.56% (slice), row channels 4.05 um, pin window 115.8 um.

``make flat-timing`` failed:

============= ============= ============
Mode, corner  Setup WNS     Hold WNS
============= ============= ============
func SS       -38.95        +14.14
func FF       +102.49       -1.05
shift SS      +4,035.19     +14.14
shift FF      +4,311.03     -1.05
============= ============= ============

The setup misses are the input-pin registers of ``u_ingress``
(``ready[0]``, ``pin_desc``), whose input delays flat timing counts from
the mean clock arrival of every register, the 60,584 inside the slices
included; the top's own SDC counts them from the mean of the top's
registers, since the slices are hardened blocks there. The hold miss is
``u_slice5/u_issue.port_desc[43]`` (-1.05 ps), a pin register of the
slice on ``ack_desc``.

The endpoint that misses both setup and hold at the top's sign-off,
``u_ingress/ready[0]``, has a single data path from ``ack0_valid``
(input buffer, ``AND2``, ``AND3``, an ``HB4xp67`` and a ``BUFx2`` hold cell,
``AOI211``). Its setup at SS and its hold at FF are set by the same path
against the port budget, so more delay on it or on its clock moves one
miss into the other: between the budget's minimum and maximum and the
derates on the reference register's clock and on its own, the window is
about 2.8 ps short.

7 Verdict of that sign-off
==========================

The sign-off ended at 04:30 after 9,046 s of ``drc`` with its own last
lines::

    PASS  drc          3 of 3 items passed, 9046 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL cc_top (not signed off): 28 passed; failed: clocks; open: slack

``drc`` judged 0 markers (249,926 in 17 rules that stock blocks break too,
555 of 2,772 windows), ``ir`` read 1.845% on VDD and 1.501% on VSS,
``power`` 370.96 mW, and ``record`` passed against ``runs/signoff.csv``.
``clocks`` failed only on the pending row ``cc_top:clocks``, under which
nothing failed; that row has been removed since, so the same layout would
now read SIGNOFF OPEN with ``slack`` alone open. That was not run again.
