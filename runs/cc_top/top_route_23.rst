.. ============================================================================
.. top_route_23.rst
.. make signoff --release of e48a534 from a clean checkout: stopped in the
.. top's tree stage; balance trials on its placement
.. ============================================================================

============
top_route_23
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a new clean clone
of e48a534, one invocation from an empty ``build/``, started at 03:11 on
2026-12-31. A clone of 821851a had been started at 03:07 and was stopped in
the slice's global placement when e48a534 added the least gain of a move.
A CI trial (``ci_16``: ``.ci/run`` on a clean clone of e48a534, empty HOME,
4 jobs) ran beside the slice flow and passed: ``make test: 8 passed, 0
failed`` in 22 min 3 s.

2 Results
=========

- Slice: built in 27 minutes (stage times in s: synthesis 65, floorplan 11,
  power grid 9, global placement 173, detailed placement 53, tree 248,
  global routing 192, routing 793, finish 14, GDS 9, report 66); its
  sign-off beside the top flow was cut when the command ended.
- Top: stages 1 to 5 built. The tree stage stopped in the slice clock
  balance:

  ::

    core_clk block pins round 0: spread ss 53.5 ps, ff 54.6 ps; buffers 0 0 0 0 0 0 0 0
    core_clk block pins: buffers 3 2 1 2 0 0 0 0 predicted to give 26.0 ps
    core_clk block pins round 1: spread ss 44.7 ps, ff 31.6 ps; buffers 3 2 1 2 0 0 0 0
    core_clk block pins: buffers 2 1 0 2 0 0 0 0 predicted to give 32.7 ps
    Error: 6_cts.tcl, 111 no delay buffer core_clk_block_delay_3 to take out

  and the command ended with ``make signoff: failed: top signoff-top scan
  tree-repeat targets-signoff flat-timing``.

Two faults show here. ``insert_buffer`` does not keep the instance name
asked for, so the balance could not find the buffer it had added to take it
back. And the first move, predicted at 26.0 ps from 20 ps a buffer at SS and
12 ps at FF, measured 44.7 ps at SS.

3 Balance trials on its placement
=================================

The trials ran on the tree stage's database just before the slice clock
balance (scripts in ``runs/cc_top/trials/``, log lines in
``runs/cc_top/excerpts/top_route_23_balance_trials.txt``), at 4 and 8
threads, outside the flow.

- Probe (``balance_probe.tcl``): three buffers ahead of one pin at a time,
  legalised and estimated after each. The first buffer moved its pin by
  +36.3 / +18.5 ps (``u_slice0``, SS / FF), +30.0 / +9.8, +32.5 / +13.0,
  +10.7 / -16.7 (``u_slice3``) and +15.6 / -8.7 (``u_slice4``, which also
  moved ``u_slice5`` by -16.1 ps at SS: the two share a tree net). Every
  second and third buffer moved its pin by 24.3 to 25.8 ps at SS and 14.1
  to 15.1 ps at FF and no other pin. Taking the buffers out gave back the
  arrivals before them. The probe was cut after ``u_slice4``'s first
  buffer.
- The balance of e48a534 with the naming fix (``balance_trial.tcl`` without
  the pins' own buffers) moved twice, to 20.5 / 34.6 ps, and stopped with
  no untried state predicted to beat that: its one delay a buffer for each
  pin could not stand for a first buffer that moves the pin by -17 to +36
  ps and its neighbours.
- With each pin first behind a buffer of its own (``isolate_block_pins``)
  the pins stood 62.7 / 43.0 ps apart. The balance, starting from 24.5 ps
  a buffer at SS and 14.2 ps at FF, moved once (1, 1, 0 and 2 buffers at
  ``u_slice0`` to ``u_slice3``), measured 22.6 / 18.1 ps as predicted, and
  stopped with no untried state predicted to beat it by 1 ps. It measured
  24.9 ps a buffer at SS and 14.5 ps at FF.

35289e2 puts each slice pin behind a buffer of its own before the balance,
starts the prediction from 24 ps and 14 ps, and finds the added buffer as
the pin's driver. Its build is run ``top_route_24``.
