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
