.. ============================================================================
.. top_route_15.rst
.. make signoff from a clean checkout of d2bbb9a
.. ============================================================================

============
top_route_15
============

1 Run
=====

``make signoff SIGNOFF_JOBS=8`` from a clean clone of d2bbb9a in an empty
build folder, started at 14:43. d2bbb9a holds the slice's mirroring at
stage starts (2034018) and the hold margin at the slice pins with their
setup uncertainty kept (72ab499), on the flow of ``top_route_13``.

2 Slice
=======

Stage times (s): synthesis 74, floorplan 9, power grid 10, global
placement 290, detailed placement 47, tree 252, global routing 147,
detailed routing 941, finish 15, report 62 (final database at 15:12). Its
databases from detailed placement to the GDS equal those of clone ``a`` of
trial ``slice_mirror_1`` (record slice_mirror_1, section 4). The slice's
sign-off beside the top flow gave SIGNOFF PASS cc_slice, 28 passed, at
15:25 (setup +10.0 ps, hold +10.9 ps, 288,640 um of wire, 42.92 mW).

3 Top stages
============

The flow's figures (ps), tree and global-route rows on estimates:

=========================== ================ ================ ================
Point                       top_route_13     top_route_14     top_route_15
=========================== ================ ================ ================
Tree, setup (TNS)           -4.7 (-13)       -3.7 (-9.8)      -3.4 (-17)
Tree, hold                  -2.1             -5.1             -3.9
Hold cells, placement       1,211            1,199            1,184
Hold cells, tree stage      6,950            6,884            6,872
Global route, setup (TNS)   -18.7 (-560)     -7.3 (-88)       -12.4 (-308)
Global route, hold          -12.2            -7.7             -7.9
Routed, setup (TNS)         -34.2 (-3,206)   -32.6 (-2,013)   -32.6 (-3,565)
Routed, hold SS / FF        -45.5 / -26.9    -26.2 / -18.4    -35.3 / -22.7
Routed, slice pin spread SS 57.4             54.0             47.1
Routed, port skew SS / FF   58.3 / 52.2      69.4 / 61.2      59.8 / 52.9
=========================== ================ ================ ================

Hold cells are ``make hold-loads`` on each database. Each hold repair of
the placement and tree stages reported 8 slice clock pins at 18.0 ps of
hold uncertainty and 32.0 ps of setup. The margin at the slice pins did
not raise the count of hold cells at the tree stage. Stage times (s):
synthesis 37, floorplan 8, power grid 11, placement 236, repair and
detailed placement 884, tree 716, global routing 80, detailed routing
1,329 (17,206 markers to 0 in 9 passes, routed at 16:12). The routed row
is read at the start of ECO round 1 on the extracted parasitics, before
its edits.

4 ECO
=====

Round 1 moved 6 late port leaves, upsized 69 drivers, buffered 12 slow
clock pins and put 9 delay buffers ahead of slice clock pins; it routed its
2,314 changed nets (and the 272 scan-enable nets) to 0 markers with no
DRT-1231, in 1,177 s for the whole round (to 16:28). Its own session read
setup -10.3 ps, FF hold -12.2 ps, slice pin spread 15.2 ps at SS and port
skew 37.0 / 32.7 ps at SS / FF after routing. Round 2's session, reading
the SDC afresh on that database, began at setup -5.6 ps (TNS -54.1 ps) at
SS and FF hold -12.2 ps, and its route of 75 changed nets had started at
16:32.

Round 2 moved no leaf, put 2 delay buffers at slice clock pins, and routed
its 75 changed nets to 0 markers in a round of 1,082 s. Round 3 began at
setup -5.6 ps (TNS -53.8 ps) at SS and FF hold -2.1 ps, delayed none of the
63 registers that missed setup (none had room), repaired setup to 0.0 ps on
its estimates, inserted 136 hold cells with the slice pins at 18.0 ps of
hold uncertainty, and routed its 258 changed nets to 0 markers with no
DRT-1231 (final database at 17:05). No round stopped on DRT-1231 in this
run.

The final report (fresh SDC, as sign-off reads it): setup -0.7 ps at SS
(TNS -1.4 ps) on four input-pin registers of ``u_ingress``
(``pin_desc[50]`` -0.7 ps, ``pin_desc[268]`` -0.3 ps, ``pin_desc[260]`` and
``pin_desc[282]`` -0.2 ps), hold +11.3 ps at SS and +10.0 ps at FF, 0
router markers, 53,587 top cells of 8,742.5 um2, 3.9% SLVT; round 3's own
session read slice clock pins 15.5 ps apart at SS and port skew 36.8 /
22.3 ps at SS / FF. ``make hold-loads``: 7,626 hold cells. The input-pin
registers are the paths whose window the ECO aims at against a reference
register picked before its edits (README, Status).

6 Sign-off, scan and flat timing
================================

``make signoff``'s top sign-off (8 jobs) started at about 17:10, with
``make scan`` beside it. By 17:23 it had printed::

    PASS  size, placement, structure, design, grid, equiv, crossings, bench,
          macros, parasitics, electrical, corners, coverage, gatesim, power,
          rtl, ir, lvs, constrained, clocks, exceptions, sdc
    FAIL  slack        29 of 30 items passed, 439 s
            fail setup/func/SS: -0.000733 ns (at least 0), ack0_desc[50] to
            u_ingress/pin_desc[50]$_DFF_P_/D; 4 of 23485 endpoints miss, by
            0.001366 ns in all

so the verdict will be SIGNOFF FAIL on the four input-pin registers that
the final report showed (``drc``, ``mutants``, ``goals``, ``faults`` and
``record`` were still running). Its log, read in the next session, also
gives::

    ERROR routing      5 of 6 items passed, 479 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID
            Y 0 DO 316 STEP 2428 ;; see build/signoff/cc_top/routing/tile17-1.log

The kernel had killed that step (11.0 GB resident) for memory, while the
separate extraction and the four flat timing sessions below ran beside the
sign-off. ``make scan`` gave SCAN
PASS on both levels (the top's 16 chains and 70,995 flops).

Flat timing, run beside it on a separate extraction of the same final
database (``signoff run signoff/cc_top.toml --only parasitics --out
build/signoff/cc_top_px``, then ``scripts/flat_timing.py run`` for each
mode and corner, two threads each), met every session:

=========== ============ ============
Session     Setup (ps)   Hold (ps)
=========== ============ ============
func SS     0.00         +11.33
func FF     +113.48      +7.26
shift SS    +3,936.81    +11.33
shift FF    +4,225.63    +7.26
=========== ============ ============

The slice-pin hold margin of 72ab499 holds in a clean build: FF hold into
the slices +7.26 ps flat.

7 What is left
==============

The run misses sign-off by 0.73 ps of setup at SS on four input-pin
registers behind ``ack0_desc``, the budgeted pins whose window is about 20
to 25 ps wide and which the ECO rounds time against a reference register
picked before their clock edits. A last scripted step that reads the SDC
afresh on the routed result and repairs those few endpoints was not
written or tried. ``make targets-signoff`` and ``make flat-timing``
themselves run after the sign-off and had not run at landing.
