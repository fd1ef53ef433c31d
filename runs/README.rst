.. ============================================================================
.. README.rst
.. Placement runs of both levels
.. ============================================================================

=========================
Runs
=========================

Each row is one run that decided something. Timing is read at the SS corner
with placement parasitics and ideal clocks (5% derate, 10% on the SRAMs, 32 ps
of setup uncertainty). Hold is read at SS and FF before any hold repair.
Overflow and DRC count are given once a run reaches global routing. Area is
the standard-cell area. The utilisation counts standard cells, taps and macros
over the core.

cc_slice runs
=============

The following table lists the slice runs.

================ ================= ========= ========== ============= ======== ===== ========== ======= =========
Run              Stage reached     WNS (ps)  TNS (ps)   Hold (ps)     Overflow DRC   Area (um2) Util.   Commit
================ ================= ========= ========== ============= ======== ===== ========== ======= =========
slice_place_rtl1 detailed place    -183.3    -11,619    -8.0 / -9.9   n/a      n/a   6,105      0.520   cf6ad8e
exp_a            detailed place    -179.7    -11,703    -8.0 / -10.5  n/a      n/a   5,304      0.521   cf6ad8e
exp_d            detailed place    -729.0    -17,398    -8.3 / -10.7  n/a      n/a   5,901      0.518   cf6ad8e
slice_place_2    detailed place    -41.8     -277       -8.0 / -10.2  n/a      n/a   5,621      0.518   c525d9f
slice_route_1    GDS, sign-off     -75.9     -336       -15.0 / -4.2  0        1     6,605      0.558   6eb9d55
slice_route_2    GDS, sign-off     +11.2     0          +27.3 / +9.0  0        0     6,797      0.557   4353ec2
slice_route_3    GDS, sign-off     +10.0     0          +10.0 (all)   0        0     6,857      0.559   c4f789d
slice_route_4    GDS, sign-off     +13.8     0          +12.9 (all)   0        0     6,817      n/a     fa4a47b
slice_route_5    GDS, sign-off     +12.4     0          +12.0 (all)   0        0     6,822      0.558   c6a38d1
slice_mirror_1   GDS, sign-off     +10.0     0          +10.9 (all)   0        0     6,823      n/a     2034018
top_route_16     GDS, sign-off     +10.0     0          +10.9 (all)   0        0     6,823      n/a     139b6f1
top_route_17     GDS, sign-off     +8.8      0          +12.1 (all)   0        0     6,928      n/a     83e2f0f
top_route_18     GDS, sign-off     +13.5     0          +8.2 (all)    0        0     6,936      0.563   42351aa
top_route_21     GDS, sign-off     +13.5     0          +8.2 (all)    0        0     6,936      0.563   ffc6b05
top_route_24     GDS, sign-off     +8.6      0          +4.1 (all)    0        0     6,941      n/a     35289e2
top_route_25     GDS, sign-off     +8.6      0          +4.1 (all)    0        0     6,941      n/a     db16549
================ ================= ========= ========== ============= ======== ===== ========== ======= =========

Run exp_a is the first RTL at 64 segments. Run exp_d added the radix-16
divider and repair over every endpoint but still mapped the carry-save trees
alone. Records: ``slice_place_rtl1.rst``, ``slice_scoreboard_size.rst``,
``slice_place_2.rst``, ``slice_route_1.rst``, ``slice_route_2.rst``,
``slice_route_3.rst``, ``slice_route_4.rst``, ``slice_route_5.rst``, ``slice_mirror_1.rst``.
Run ``slice_route_4`` is the first slice on the rebudgeted ports (clean
checkout); its sign-off failed ``sdc`` and ``clocks``. Run
``slice_route_5`` is the slice after both fixes (SIGNOFF PASS). From slice_route_1 on, timing is sign-off's on
extracted parasitics with propagated clocks (hold at SS / FF).

cc_top runs
===========

The following table lists the top-level runs. Timing is read at the SS corner
with placement parasitics and ideal clocks.

============== ============ ================= ========= =========== ========= ========== ====== ========== ========
Run            Level        Stage reached     WNS (ps)  TNS (ps)    Hold (ps) Overflow   DRC    Area (um2) Commit
============== ============ ================= ========= =========== ========= ========== ====== ========== ========
place_free     cc_top       legal, no repair  -8,851    -11,419,617 0.3 (SS)  0.10       n/a    6,043      cf6ad8e
scan_repair    cc_top       repaired, legal   -266.8    -35,598     10.0 (FF) 0.10       n/a    6,738      d385cae
top_egress     cc_top       repaired, legal   +2.1      0           10.1 (FF) n/a        n/a    6,905      d385cae
top_station    cc_top       repaired, legal   -1.0      -1.0        10.1 (FF) n/a        n/a    7,160      54d2497
scan_fix       cc_top       repaired, legal   -137.7    -14,754     9.8       n/a        n/a    n/a        6eb9d55
spine_move     cc_top       repaired, legal   -489.9    -19,405     10.1      n/a        n/a    n/a        6eb9d55
top_route_1    cc_top       clock tree; GRT   -178.6    -10,608     -67.5     420,045    n/a    n/a        719a8c1
top_spine60    cc_top       routed            -137.6    -14,526     -63.7     0          0      8,947      c4f789d
top_route_2    cc_top       GRT; DRT running  -93.8     -8,283      -38.9     0          2,272  n/a        c4f789d
top_route_3    cc_top       GDS, sign-off     -66.1     -2,966      -1.1      0          0      9,132      159099d
top_route_4    cc_top       routed; ECO stop  -106.5    -11,705     -26.1     0          0      n/a        201f985
top_route_5    cc_top       GDS, sign-off     -11.1     -191        -2.8      0          0      9,131      43d2ea1
top_route_6    cc_top       GDS, sign-off     -18.4     -709        -6.4      0          0      9,152      a42dcce
top_grt_1      cc_top       GRT               -109.9    -26,563     -4.5      0          n/a    n/a        88b3211
top_grt_2      cc_top       GRT               -113.4    -24,158     -67.4     0          n/a    n/a        88b3211
top_grt_3      cc_top       GRT               -137.6    -20,434     -93.4     0          n/a    n/a        8b20901
top_grt_4      cc_top       GRT               -163.1    -20,329     -115.8    0          n/a    n/a        8b20901
top_grt_5      cc_top       GRT               -159.0    -14,115     -113.2    0          n/a    n/a        8b20901
top_grt_6      cc_top       GRT               -31.8     -1,263      -15.9     0          n/a    n/a        737fba8
top_route_7    cc_top       ECO round 2       -8.8      -47         +2.4      0          0      n/a        94b6452
top_route_8    cc_top       GDS, sign-off     -15.2     -61         +0.0      0          0      8,725      b0285b7
eco3_trial_1   cc_top       ECO round 3 trial -9.2      -42         -0.1      n/a        0      n/a        db8c657
eco3_trial_3   cc_top       ECO round 3 trial -10.3     -65         +1.1      n/a        0      n/a        5982ed0
eco3_trial_4   cc_top       ECO round 3 trial -1.7      -3.1        +1.2      n/a        0      n/a        210d992
top_route_9    cc_top       ECO; sign-off cut -3.7      -7.0        -17.2     n/a        0      n/a        210d992
top_route_10   cc_top       ECO, GDS          -0.6      -0.6        +0.5      n/a        0      n/a        5a40383
top_route_11   cc_top       tree; stopped     -44.6     -6,605      +9.6      n/a        n/a    n/a        6ec3501
incr1          cc_top       ECO round 1 trial -36.9     -6,224      +3.1      n/a        0      n/a        fa4884c
top_route_12   cc_top       tree; stopped     -32.8     -2,998      +9.5      n/a        n/a    n/a        32e27a0
top_route_13   cc_top       ECO, GDS          0.0       0.0         +7.9      0          0      8,738      8bffab6
top_route_14   cc_top       routed; ECO stop  -32.6     -2,013      -18.4     0          0      n/a        5b50207
eco3_margin_1  cc_top       ECO round 3 trial 0.0       0.0         +10.0     n/a        0      8,753      72ab499
top_route_15   cc_top       ECO, GDS          -0.7      -1.4        +10.0     0          0      8,743      d2bbb9a
eco3_setup_1   cc_top       ECO round 3 trial -0.9      -0.9        +10.0     n/a        0      8,748      ccb0a43
eco3_setup_4   cc_top       ECO round 3 trial 0.0       0.0         +10.0     n/a        0      8,725      139b6f1
top_route_16   cc_top       GDS, sign-off     0.0       0.0         +10.0     0          0      8,725      139b6f1
top_route_17   cc_top       GDS, sign-off     0.0       0.0         +9.7      0          0      8,730      83e2f0f
top_route_18   cc_top       GDS; stopped      -25.2     -197        +9.7      0          0      8,717      42351aa
top_route_19   cc_top       GDS, sign-off     0.0       0.0         +9.6      0          0      8,753      35d63a8
rails_1        cc_top       rail-end trial    0.0       0.0         +7.7      n/a        0      8,753      n/a
top_route_20   cc_top       GDS, sign-off     0.0       0.0         +9.6      0          0      8,753      09f1033
top_route_21   cc_top       GDS, sign-off     0.0       0.0         +9.6      0          0      8,753      ffc6b05
top_route_22   cc_top       tree; stopped     n/a       n/a         n/a       n/a        n/a    n/a        b6dd243
top_route_23   cc_top       tree; stopped     n/a       n/a         n/a       n/a        n/a    n/a        e48a534
top_route_24   cc_top       ECO 3; stopped    -6.3      -96.7       +6.6      0          0      n/a        35289e2
eco3_skip_1    cc_top       ECO round 3 trial 0.0       0.0         +9.5      n/a        0      n/a        n/a
top_route_25   cc_top       GDS, sign-off     0.0       0.0         +9.5      0          0      8,747      db16549
============== ============ ================= ========= =========== ========= ========== ====== ========== ========

Runs ``scan_repair``, ``top_egress`` and ``top_station`` were placed with
scan chains that had cut 10,183 functional nets, so their timing is withdrawn
(record ``cc_top/scan_fix.rst``). Run ``spine_move`` was rejected.
Run ``top_route_1`` reached the clock tree, and its global routing was
stopped with the overflow given (record ``cc_top/top_route_1.rst``).
Run ``top_spine60`` widened the spine to 60 um and routed with no marker
(record ``cc_top/top_spine60.rst``). From ``top_spine60`` on, a routed
run's timing is the flow's own on extracted parasitics (hold at FF), and
``top_route_2`` gives its figures at global route (record
``cc_top/top_route_2.rst``).
Run ``top_route_3`` is the first top of the committed flow to reach GDS. Its
row gives sign-off's figures on the final layout, after the second ECO round
(hold at FF). The record ``cc_top/top_route_3.rst`` also gives those after
the first ECO version.
Run ``top_route_4`` is ``make signoff`` from a clean checkout of 201f985.
Its row gives the flow's figures on the routed top before the ECO stage
(hold at FF), which stopped in detailed routing on DRT-1231 in both tries
(record ``cc_top/top_route_4.rst``).
Run ``top_route_5`` is ``make signoff`` from a clean checkout of 43d2ea1,
with the ECO's full reroute; its row gives sign-off's figures on the final
layout (hold at FF). Its machine was lost during the top's scan shift
simulation, so it gave no scan, flat timing or record rows (record
``cc_top/top_route_5.rst``, which also gives the ECO trials on
``top_route_4``). Run ``top_route_6`` is ``make signoff`` from a clean
checkout of a42dcce, through every step; its row gives sign-off's figures
(record ``cc_top/top_route_6.rst``). The slice of both runs is that of
``slice_route_5``.
Runs ``top_grt_1`` to ``top_grt_6`` judged the closure changes at global
routing, with the flow's figures on global-route parasitics (hold at the
worse of SS and FF). Runs ``top_grt_1`` to ``top_grt_5`` ran flow states
between commits, and the commit named is the first that holds their RTL and
scan stitching; ``top_grt_6`` ran the flow of 737fba8 (record
``cc_top/top_grt.rst``). Run ``top_route_7`` routed ``top_grt_6`` and ran
two of the three ECO rounds; its row gives the flow's figures on extracted
parasitics after round 2 (hold at FF, record ``cc_top/top_route_7.rst``).
The record ``cc_top/repeat.rst`` compares two builds of one commit stage by
stage.
Run ``top_route_8`` is ``make signoff`` from a clean checkout of b0285b7,
through every step, with the closure changes of 88b3211, 8b20901 and
737fba8; its row gives sign-off's figures (record ``cc_top/top_route_8.rst``,
which also compares a second build of its top stages). Run ``eco3_trial_1``
ran the ECO's round 3 with a route of the changed nets alone on the
database of ``top_route_7`` after round 2; its row gives the flow's figures
on extracted parasitics (hold at FF, record ``cc_top/eco3_trial_1.rst``).
Run ``eco3_trial_3`` ran round 3 of 5982ed0, which moves late leaves of
port registers, on the database of ``top_route_8`` after round 2; its row
gives the flow's figures on extracted parasitics (hold at FF), and its port
skew fell from 67.8 to 31.0 ps at SS (record ``cc_top/eco3_trial_3.rst``).
Run ``eco3_trial_4`` ran round 3 of 210d992 on the same database (same
record, section 5).
Run ``top_route_9`` is ``make signoff`` of 210d992 in a build folder that
held the slice and the top stages up to routing of ``top_route_8``, so make
reran the ECO rounds and the sign-off steps alone; it was stopped in the
top's sign-off, and its row gives the flow's figures after round 3 (hold at
FF, record ``cc_top/top_route_9.rst``).
Run ``top_route_10`` reran the ECO rounds of 5a40383 on the same stages
with ``make top``; its row gives the figures of its final report, which
reads the SDC afresh on the final database (hold at FF, record
``cc_top/top_route_10.rst``, section 4). Round 3's own session had read
-6.7 ps and -15.9 ps against the reference register picked at its start.
Run ``top_route_11`` is ``make signoff`` of 6ec3501 on the slice stages of
``top_route_8``, stopped after the tree stage; its row gives the tree
stage's figures after hold repair on placement estimates (record
``cc_top/top_route_11.rst``). Run ``incr1`` ran round 1 of fa4884c with a
route of its changed nets alone on the routed top of ``top_route_10``; its
row gives the figures of a session that read the SDC afresh on its result
(same record, section 3). Run ``top_route_12`` is ``make signoff`` of
32e27a0 on the slice stages of ``top_route_11``, stopped after the tree
stage (same record, section 4). Run ``top_route_13`` is ``make signoff``
of 8bffab6 from the tree stage on the placement stage of ``top_route_12``;
its row gives the figures of its final report (hold at FF, record
``cc_top/top_route_13.rst``); its sign-off gave SIGNOFF PASS, and flat
timing missed FF hold into the slices by 4.50 ps. Run ``top_route_14`` is
``make signoff`` from a clean checkout of 5b50207; its row gives the flow's
figures on the routed top before the ECO (hold at FF), and it was stopped
in ECO round 1 after the kernel killed a retry for memory (record
``cc_top/top_route_14.rst``). Run ``eco3_margin_1`` ran round 3 of the
flow of 72ab499 on ``top_route_13``'s round-2 database; its row gives
sign-off's figures (hold at FF): SIGNOFF PASS, and flat timing met (record
``cc_top/eco3_margin_1.rst``). Run ``top_route_15`` is ``make signoff``
from a clean checkout of d2bbb9a; its row gives the figures of its final
report (hold at FF), before its sign-off (record
``cc_top/top_route_15.rst``). Runs ``eco3_setup_1`` and ``eco3_setup_4``
ran round 3 of ccb0a43 and 139b6f1 on ``top_route_15``'s round-2
database; their rows give the figures of their final reports (hold at FF).
Sign-off's timing group missed setup by 0.195 ps on the first and passed on
the second, whose round takes a hold buffer off each input pin left inside
the setup margin (record ``cc_top/eco3_setup.rst``). Run ``top_route_16``
is ``make signoff`` from a clean checkout of 139b6f1 with ``signoff run
--release`` at both levels; its row gives sign-off's figures (hold at FF):
SIGNOFF PASS at both levels and every other step passed (record
``cc_top/top_route_16.rst``).
Run ``top_route_17`` is ``make signoff`` of the repaired RTL from a clean
checkout of 83e2f0f; its rows give sign-off's figures (hold at FF). The
slice passed; the top failed ``gatesim`` on the final netlist and
``record`` (record ``cc_top/top_route_17.rst``).
Run ``top_route_18`` is ``make signoff`` from a clean checkout of 42351aa;
its slice row gives the flow's report (the slice's sign-off failed
``record`` alone), and its top row the final report (hold at FF). The top
missed setup by 25.2 ps on the chained stream select of a row station and
was not signed off (record ``cc_top/top_route_18.rst``).
Run ``top_route_19`` is ``make signoff`` of 35d63a8 in the same clone, with
the slice of ``top_route_18`` and the top built again with a fan-out limit
at stage 5; its row gives sign-off's figures (hold at FF). The slice
passed; the top failed ``ir`` alone, on a VDD drop of 2.016% (record
``cc_top/top_route_19.rst``).
Run ``top_route_20`` is the rail-end stage of 09f1033 on the round-3
database of ``top_route_19``, with the top's release sign-off, scan,
targets and flat timing again; its row gives sign-off's figures (hold at
FF). The top passed (SIGNOFF PASS, 30 passed; VDD drop 1.849%). Trial
``rails_1`` ran the stage's script as it stood before 09f1033, with a
budget of 3 mV, on the same database outside the flow, and moved 17 cells; its row gives the stage's own report (record
``cc_top/top_route_20.rst``, section 2).
Run ``top_route_21`` is ``make signoff`` with ``--release`` from a new
clean clone of ffc6b05. Cut once during the top's sign-off at the end of a
session, the same command ran again in the same clone with every flow stage
kept, and every step passed. Its rows give sign-off's figures (the top's
hold at FF), equal to those of the runs above on the same inputs: both
levels SIGNOFF PASS (28 and 30 passed), and scan, targets and flat timing
passed (record ``cc_top/top_route_21.rst``).
Run ``top_route_22`` is ``make signoff`` with ``--release`` from a clean
clone of b6dd243. The slice passed its release sign-off (SIGNOFF PASS, 29
passed); the top's tree stage stopped on its slice clock spread guard,
26.2 ps at FF against 25 ps, after a balance whose rounds undid each other,
and the same stage of b6dd243 failed the same way on the placement of
``top_route_23`` (record ``cc_top/top_route_22.rst``).
Run ``top_route_23`` is the same command from a clean clone of e48a534. Its
tree stage stopped in the balance, which could not find a buffer it had
added; trials on its placement led to each slice pin getting a buffer of
its own first (record ``cc_top/top_route_23.rst``).
Run ``top_route_24`` is the same command from a clean clone of 35289e2.
Its slice passed its release sign-off (SIGNOFF PASS, 29 passed), both tree
stages repeated, the top's tree stage and ECO rounds 1 and 2 held the slice
clock pins within 22.6 ps, and ECO round 3 stopped OpenROAD with signal 11
in its setup repair's buffer removal; its row gives round 3's figures
before that repair (hold at FF). Trial ``eco3_skip_1`` ran round 3 with
that repair skipping buffer removal on the run's round-2 database; its row
gives the round's figures after routing (record
``cc_top/top_route_24.rst``).
Run ``top_route_25`` is the same command from a clean clone of db16549.
It built both levels, passed the slice's release sign-off, the scan runs
and both tree repeats, and stopped at the top's GDS check, which could not
read a braced list in the top's settings. The same clone, moved to 46989e2
with the same flow stages, streamed the GDS and ran the top's release
sign-off, the target checks and flat timing (record
``cc_top/top_route_25.rst``). Its top row gives sign-off's figures.

