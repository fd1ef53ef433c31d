.. ============================================================================
.. top_route_25.rst
.. make signoff --release of db16549, continued at 46989e2
.. ============================================================================

============
top_route_25
============

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` in a new clean clone
of db16549, one invocation from an empty ``build/``, started at 02:22 on
2027-01-01, with 8 threads as the Makefile sets them. It built both levels
and stopped at the top's GDS check (section 4). The clone was then moved to
46989e2, whose flow stages equal those of db16549 (it changes the settings
reader of the checks, the GDS stage's inputs, the echo of the tree repeat's
bad case, tests and documents), and the remaining steps ran in it: ``make
top``, which streamed the GDS again and kept every other stage by its
content stamps, then ``make signoff-top SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release``, ``make targets-signoff`` and ``make
flat-timing`` from 05:35. The slice's sign-off, the scan runs and the tree
repeats of the first invocation stand, because their inputs are the same at
46989e2.

2 Slice
=======

The slice's flow took 30 minutes (02:22 to 02:52). Its release sign-off
beside the top flow gave **SIGNOFF PASS cc_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults** at 03:06, with
setup +8.552 ps, hold +4.084 ps, 43.025 mW, 38,387 synthesised cells,
25,710 um2 of die, 295,392 um of wire, a slice rate of 468.74 M/s, a
port-to-port latency of 16 cycles and a re-read of 12 cycles, the figures of
``top_route_24``.

3 Top stages
============

Stage times (s), at 8 threads: synthesis 39, floorplan 13, power grid 13,
placement 156, repair and detailed placement 837, tree 468, global routing
87, detailed routing 1,503, ECO round 1 892 and three retries, round 2 858,
round 3 848, rail ends 804, report 91. The flow ran from 02:54 to 05:18.

The tree stage left the slice clock pins 22.6 ps apart at SS and 18.2 ps at
FF (at most 25 ps), as in ``top_route_24``. Each ECO round's balance, on the
extracted parasitics:

======= ========================= ============================== =========================
Round   Before (SS, FF)           Buffers added, u_slice0 to 7   After the round (SS, FF)
======= ========================= ============================== =========================
1       75.3, 43.2 ps             2 1 1 0 3 2 3 3                28.6, 18.6 ps (routed)
2       28.6, 18.6 ps             0 1 1 1 1 1 1 1                17.7, 19.0 ps (routed)
3       17.7, 19.0 ps             none (no move gains 1 ps)      17.6, 19.0 ps (routed)
======= ========================= ============================== =========================

Round 1's routing stopped on DRT-1231 at the same three egress flops as in
``top_route_24`` and its third retry routed with 0 markers. Rounds 2 and 3
and the rail-end stage routed with 0 markers. After round 3: setup 0.0 ps
at SS (TNS 0.0 ps), hold +21.1 ps at SS and +9.5 ps at FF. The rail-end
stage moved 2 clock cells, changed 4 routed nets and left the worst stub at
4.86 mV. The report stage read the slice clock pins 17.6 ps apart at SS,
16.9 ps at TT and 18.8 ps at FF on its extracted parasitics. Rounds 3 and
the rail ends gave the figures of trial ``eco3_skip_1`` (run record
top_route_24).

4 GDS check
===========

The GDS streamed, and its check stopped before reading it::

    check_gds.py: flow/top/settings.tcl:145: unparsed line: set slice_corners        {ss ff}
    make[1]: *** [flow/top/top.mk:224: build/cc_top/final.gds] Error 1

The check read the top's settings with a pattern that took a word or a
quoted string, and the braced list came with the two-corner slice clock
balance. The target checks and the top's floorplan check read the file the
same way. The command went on as its steps are written: ``make
signoff-top`` made ``top`` again and failed the same way, the target checks
failed at ``check_targets_channels.py`` (exit 2) and flat timing found no
sign-off of the top, so it ended with ``make signoff: failed: top
signoff-top targets-signoff flat-timing``.

The fix (6057781) gives the checks one reader that takes a braced list
without nesting, and ``make test-settings`` in ``make test`` reads both
settings files through it and must fail on a nested list. On this run's
databases ``check_targets_channels.py`` then passed (4.050 um) and so did
``check_top_floorplan.py`` on ``5_detail.odb``. In the second step the GDS
check passed: one top cell, shapes on V1 to V8, wires on M2 to M7 in the
top, 8 slices placed, no cell without shapes but the two fakeram SRAMs.

5 Tree repeats and scan
=======================

Beside the failed ``make signoff-top``, ``make slice-cts-repeat`` and ``make
top-cts-repeat`` printed ``PASS databases equal``, and ``make
top-cts-repeat-bad`` failed the copy with one cell mirrored, as it must. Its
echoed ``grep -q "^FAIL databases differ"`` put that text into the
tree-repeat log that ``make signoff`` prints; 46989e2 no longer echoes it.
``make scan`` passed (``SCAN PASS: 16 chains, 71806 flops`` at the top, and
the slice's 8 chains of 7,674 flops).

6 Top sign-off
==============

``make signoff-top SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` ran from
05:35 to 06:14 and gave **SIGNOFF PASS cc_top: 31 passed; not applicable:
frozen, antenna, rebuilt**. Its ``faults`` check caught the four planted
faults of the top, the two of 8ebae47 among them (``row2_near`` by the
latency run, ``index_leaf_undriven`` by the four-state traffic check). The
main figures:

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup, worst mode and corner    0.0 ps at func/SS (``u_slice0/scan_out[3]``
                                to ``scan_lockup_0_1/D``)
Hold, worst mode and corner     +9.45 ps at FF, +21.1 ps at SS
Port skew of ``core_clk``       26.6 ps SS, 20.9 ps TT, 20.0 ps FF
IR drop, VDD / VSS              1.849% at ``u_slice4`` / 1.486%
Power, TT workload              371.7 mW
DRC                             0 judged, 251,737 markers in 16 rules that
                                stock blocks break too (555 of 2,772 windows)
Cell area                       8,746.7 um2, 53,586 placed cells
Bench                           1,846.1 M/s, 22 cycles, row 3 468.7 M/s
Mutants, coverage               93.3% / 100%, lines 99.9%, branches 98.6%
=============================== ==========================================

7 Target checks
===============

``make targets-signoff`` passed every check, on sign-off's parasitics:

==================================== ===================================
Check                                Figure
==================================== ===================================
Slice clock pin spread (30 ps)       16.7 ps SS, 17.3 ps TT, 19.5 ps FF
Worst insertion at a slice register  911.1 ps at SS (reported only)
SLVT share, slice / top              0.82% / 4.07%
Slice utilisation at the start       51.81%
Row channels                         4.050 um
Pin window                           115.824 um, every pin south
Clock slew, slice / top              129.8 ps / 209.2 ps (reported only)
==================================== ===================================

8 After the run
===============

On the run's databases, in the same clone: ``make unit-cells`` stopped on
``core_clk_block_isolate_111474``, a clock buffer name that came with
35289e2, and passed with the pattern of 478873f (38,387 and 53,586 routed
logic cells); ``make hold-loads`` counted 903 hold cells after placement and
7,279 in the routed top; ``make unit-pictures`` drew the pictures of the
README; ``make integration-figures`` passed. ``make views`` wrote 19 files
of 782,807,526 bytes in 3 m 38 s, ``make views-check`` passed and ``make
views-check-bad`` failed its copy without a SPEF, as it must.

9 Flat timing
=============

``make flat-timing`` ran from 06:22 to 06:37 on sign-off's netlists and
parasitics and met every slice port in both modes:

====== ====== ============== ============== ===============================
Mode   Corner Setup WNS (ps) Hold WNS (ps)  Top-port paths, setup (ps)
====== ====== ============== ============== ===============================
func   SS     0.00           +4.25          -32.02 (reported apart)
func   FF     +121.03        +4.07          +129.40
shift  SS     +4,099.41      +4.25          +4,372.95
shift  FF     +4,328.09      +4.07          +4,582.69
====== ====== ============== ============== ===============================

The hold at SS is the port register ``u_output.credit_in`` of ``u_slice1``;
at FF it is the slice's own write data into its context SRAM, +4.08 ps in
the slice's sign-off. The whole second step ended at 06:37 with no step
failed.
