.. ============================================================================
.. slice_scoreboard_size.rst
.. Scoreboard depth from the first slice synthesis
.. ============================================================================

=========================================
Scoreboard depth from the first synthesis
=========================================

1 Runs
======

The specification lets ``SCOREBOARD_SEGMENTS`` lie between 64 and 128 and
asks for the value whose slice comes nearest the planned 26,000 cells. Two
synthesis runs of the same RTL (radix-4 divider)
differed only in that parameter, both with the flow of commit cf6ad8e. The cell counts are Yosys's after mapping
and scan-flop substitution, before placement.

======================= ============ ============== =========================
Run                     Segments     Cells          Standard-cell area (um2)
======================= ============ ============== =========================
exp_c                   128          38,019         5,969
exp_a                   64           31,739         5,165
======================= ============ ============== =========================

Both exceed 26,000, so 64 is the nearest and was set as the RTL default. The
slice stays 22% over the planned size at 64 with the radix-4 divider. No
logic was added or removed to approach the figure.

2 Later change
==============

The divider was rebuilt as a radix-16 divider with one adder level a stage
to meet the clock (record ``slice_place_2.rst``). Run exp_e, with 64
segments, then synthesised to 35,780 cells. The per-unit counts of that run
are in the following table.

=============== ========
Unit            Cells
=============== ========
cc_divider      9,584
cc_scoreboard   8,652
cc_recovery     4,121
cc_issue        4,143
cc_output       2,088
cc_window       1,946
cc_rtt          1,857
cc_slice (own)  3,296
=============== ========

The slice remains 38% over the planned 26,000 cells and within the limit of
52,000. The divider and scoreboard are the largest units.
