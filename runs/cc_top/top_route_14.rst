.. ============================================================================
.. top_route_14.rst
.. make signoff from a clean checkout of 5b50207, stopped in ECO round 1
.. ============================================================================

============
top_route_14
============

1 Run
=====

``make signoff SIGNOFF_JOBS=12`` from a clean clone of 5b50207 in an empty
build folder, started at 11:21, beside the sign-off of ``top_route_13``'s
databases (6 jobs) and later other trials. 5b50207 holds the flow of
8bffab6, so the run was to repeat ``top_route_13`` from a clean checkout.

2 Slice
=======

Stage times (s): synthesis 87, floorplan 13, power grid 12, global
placement 250, detailed placement 59, tree 319, global routing 214,
detailed routing 1,133, finish 20, report 85. The slice's sign-off beside
the top flow gave SIGNOFF PASS cc_slice, 28 passed, at 12:14 (setup +13.4
ps, hold +11.6 ps, 288,700 um of wire, 42.93 mW), and ``signoff run
signoff/cc_slice.toml --release`` on the same databases (3 jobs) gave
SIGNOFF PASS cc_slice, 28 passed: the project's own ``flat_timing`` row in
``signoff/pending`` does not hold a release back.

The slice did not repeat that of ``top_route_8``, which ``top_route_13``
used: from the tree stage on its databases differ, by one mirrored flop at
first (record slice_mirror_1), and they equal those of ``top_route_6``'s
slice instead. Its views differ, and so does every top stage from the
floorplan on, whose database holds the slice's abstract.

3 Top stages
============

The flow's figures (ps) beside ``top_route_13`` (tree and global-route
rows on estimates, routed row on extracted parasitics):

=========================== ================ ================
Point                       top_route_13     top_route_14
=========================== ================ ================
Tree, setup (TNS)           -4.7 (-13)       -3.7 (-9.8)
Tree, hold                  -2.1             -5.1
Hold cells, placement       1,211            1,199
Hold cells, tree stage      6,950            6,884
Global route, setup (TNS)   -18.7 (-560)     -7.3 (-88)
Global route, hold          -12.2            -7.7
Routed, setup (TNS)         -34.2 (-3,206)   -32.6 (-2,013)
Routed, hold SS / FF        -45.5 / -26.9    -26.2 / -18.4
Routed, slice pin spread SS 57.4             54.0
Routed, port skew SS / FF   58.3 / 52.2      69.4 / 61.2
=========================== ================ ================

The hold cells are ``make hold-loads`` on each database (2,876 on the
input-pin registers, 1,159 on scan inputs, 935 into the station registers
at the tree stage). The tree stage's log counted 42 and 2,848 (RSZ-0032).
Detailed routing went from 17,509 markers to 0 in 7 passes. Stage times
(s): synthesis 71, floorplan 26, power grid 25, placement 344, repair and
detailed placement 1,353, tree 1,035, global routing 113, detailed routing
1,969 (routed at 13:21). Global routing gained 11 ps on ``top_route_13``,
and detailed routing took it back again, as there.

4 Stop
======

ECO round 1 moved 7 late port leaves, upsized 69 drivers, buffered 10 slow
clock pins, put 12 delay buffers ahead of slice clock pins and inserted 601
hold cells, and its route of the 1,744 changed nets stopped on DRT-1231 at
``u_egress/g_queue[4].g_entry[4].data[94]`` D. The retry, which destroyed
the wires of 480 nets within 5 um, was killed by the kernel for want of
memory at about 14:08, with 13.8 GB resident, while four other runs shared
the machine's 47 GB. ``eco_retry.sh`` then found no DRT-1231 in the
retry's log and failed the round; ``make signoff`` went on to its top
sign-off step, which started round 1 again from its beginning, and ``make
scan`` beside it failed for want of the top's final database. The run was
stopped at 14:42, since it could no longer give a clean ``make signoff``
and its flow had been superseded by 2034018 and 72ab499.

5 Findings
==========

- The slice's tree stage does not repeat from build to build (record
  slice_mirror_1), so this run and ``top_route_13`` started the top from
  different slices; the changes of 2034018 move the command at fault.
- A round whose retry dies without a DRT-1231 line fails the round, as it
  should; the retry's memory (13.8 GB at 8 threads) leaves room for one
  other large run on this machine, not four.
