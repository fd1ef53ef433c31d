.. ============================================================================
.. slice_place_2.rst
.. Slice placement at 64 segments with the radix-16 divider
.. ============================================================================

==============
slice_place_2
==============

1 Cause
=======

The first placement (``slice_place_rtl1``) missed by 183 ps, with every one of
the twenty worst paths inside the divider: two chained radix-4 restoring
steps a stage, 35 to 38 logic levels. A trial at 64 segments (exp_d) with
setup repair over every endpoint then showed a worse path in the recovery
unit.

::

    -729.0  37  u_recovery.segments_s12[1]  ->  u_recovery.grown_limit_s13[23]
                ... XNOR2x2 XOR2x2 NOR2x1 ... MAJx2 MAJx2 MAJx2 MAJx2 MAJx2 ...

The synthesis log showed the cause. Synthesis kept every module above a
cost threshold, so the carry-save trees were mapped by ABC alone, each
against the full 900 ps target, and the adder that follows each tree was
mapped in its own unit against the same target::

    ABC: ... Area = 68.96 ... Delay = 330.31 ps   (u_recovery.u_pipe_tree)

2 Fix
=====

* The divider finds one radix-16 digit a stage, trying the fifteen divisor
  multiples in parallel, so one adder level lies on each path.
* Synthesis keeps only the plan's units (``kept_units``), so small modules
  are mapped with the logic around them, and the ABC target is 750 ps to
  leave room for wires and derates.
* Setup repair works on every violating endpoint (``repair_tns_percent``
  100); before, it stopped after the worst one.
* ``SCOREBOARD_SEGMENTS`` is 64 (record ``slice_scoreboard_size.rst``).

3 Result
========

The run is ``make report RUN=slice_place_2`` on commit c525d9f with the
Makefile picture step of this commit. It repeated exp_e to the picosecond.
Timing is at SS with placement parasitics, ideal clocks, 5% derate, 10% on
the SRAMs and 32 ps of uncertainty.

======================== ============== ==============
Figure                   slice_place_rtl1 slice_place_2
======================== ============== ==============
Setup WNS (ps)           -183.3         -41.8
Setup TNS (ps)           -11,619        -277
Hold SS / FF (ps)        -8.0 / -9.9    -8.0 / -10.2
Cells placed             39,459         36,414
Core (um)                145.4 x 175.2  140.6 x 175.2
Utilisation              0.520          0.518
SLVT share               3.1%           2.9%
======================== ============== ==============

The worst path now runs from the recovery unit's window register into the
update's cwnd field (35 levels, -41.8 ps), then the divider's stage 4
(-15.7 ps). Hold is not repaired before the clock tree. The placed picture is
``slice_place_2.png`` (macros grey, units in colour, pins red).

Stage times on 8 threads were 55 s (synthesis), 10 s, 8 s, 175 s (global
placement) and 371 s (repair and detailed placement).
