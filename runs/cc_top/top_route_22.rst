.. ============================================================================
.. top_route_22.rst
.. make signoff --release of b6dd243 from a clean checkout: the top's tree
.. stage stopped on its slice clock spread guard
.. ============================================================================

============
top_route_22
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a new clean clone
of b6dd243, one invocation from an empty ``build/``, with 8 threads as the
Makefile sets them. Commit b6dd243 replaced ``optimize_mirroring`` by
``mirror_cells`` in both tree stages and the slice's global routing, balanced
the slice clock pins at SS and FF at once in the top's tree stage and ECO
rounds, and added the 25 ps spread guards and the tree repeats. The figures
below were noted from the run's logs when it ended; the logs and databases
are no longer on this machine.

2 Results
=========

- Slice: built, with 13,058 of 39,218 cells mirrored in its tree stage.
  **SIGNOFF PASS cc_slice, 29 passed** (setup +8.55 ps, hold +4.08 ps,
  43.025 mW). ``make scan`` on the slice: SCAN PASS. ``make
  slice-cts-repeat``: ``PASS databases equal``.
- Top: the tree stage (``flow/top/6_cts.tcl``) ended with ``tree core_clk
  block pin spread: ss 23.3 ps, ff 26.2 ps (at most 25.0 ps)`` and
  ``Error: 6_cts.tcl, 191 tree: core_clk block pins 26.2 ps apart at ff,
  above 25.0 ps``. No top was built, so the top's sign-off, its scan run,
  its tree repeat, the target checks (``FAIL input: missing database`` for
  the top's ``final.odb``) and flat timing failed, and the command ended
  with ``make signoff: failed: top signoff-top scan tree-repeat
  targets-signoff flat-timing``.
- The tree stage run twice more from that build's ``5_detail.odb``, in
  folders whose paths have other lengths, gave the same log and the same
  error: the stage repeats, and this build fails every time.

The balance in the tree stage printed the following spreads (SS, FF). The
buffers that each round added after its line are those that the same stage
printed on the placement of section 4, where every spread was the same
(``runs/cc_top/excerpts/top_route_22_old_tree.txt``).

========= ================= =========================== ==========================================
Round     Spread (ps)       Buffer delay assumed (ps)   Buffers added after the round (slice: n)
========= ================= =========================== ==========================================
0         53.5, 54.6        20.0, 12.0                  0: 3, 1: 2, 2: 1, 3: 2
1         44.0, 32.1        25.9, 10.2                  3: 2, 4: 1, 5: 1, 6: 1, 7: 1
2         32.8, 16.6        18.9, 2.4                   1: 1, 2: 1, 4: 2, 5: 1, 6: 2, 7: 1
3         20.9, 28.1        24.3, 14.2                  0: 1, 3: 1
4         19.1, 26.2        24.1, 14.1                  1: 1, 2: 1, 5: 1, 7: 1
5         21.8, 18.5        24.1, 14.1                  0: 1, 3: 1, 4: 1, 6: 1
6         19.1, 26.2        24.1, 14.1                  (round limit)
========= ================= =========================== ==========================================

3 Cause
=======

``balance_block_pins`` of b6dd243 chose each round's buffers from one
delay a buffer for all pins at each corner (the mean change of the pins
that took buffers in the round before), never compared the choice with
adding nothing or the round's result with the state before it, only added
buffers, stopped at the round limit and kept the last round's state. Rounds
4 and 5 added one buffer to each of two halves of the pins and gave back
round 4's spreads with one buffer more on every pin; round 5's state
(21.8 ps, 18.5 ps) was the best it reached and was not kept. The guard at
the end of the stage then stopped the build, as it should.

The mend is 821851a, e48a534 and 35289e2 (flow notes, section 7). Run
``top_route_23`` built e48a534 and stopped in the tree stage; run
``top_route_24`` builds 35289e2.

4 The tree stage of b6dd243 on a later placement
================================================

The tree stage of b6dd243 (``flow/top/6_cts.tcl`` and the scripts it
sources, from a clone at that commit) ran once more, at 8 threads, on the
``5_detail.odb`` of run ``top_route_23``, whose slice clock pins started
from the same arrivals. It printed the same balance rounds as the table above, ended
with ``tree core_clk block pin spread: ss 23.3 ps, ff 26.2 ps (at most 25.0
ps)`` and ``Error: 6_cts.tcl, 191 tree: core_clk block pins 26.2 ps apart at
ff, above 25.0 ps``, and exited with status 1. This is the flow's own check
failing before the mend.
