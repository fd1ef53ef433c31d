.. ============================================================================
.. slice_route_1.rst
.. First slice run through clock tree, routing and sign-off
.. ============================================================================

=============
slice_route_1
=============

1 Run
=====

The run is ``make slice RUN=slice_route_1`` on the scripts of commit 6eb9d55
with the stage split of commit 0edee08 (8 threads), followed by the slice
views and ``signoff run signoff/cc_slice.toml`` in full (out folder
``build/signoff/cc_slice``). It is the first slice to reach GDS. Global
routing had no overflow, and detailed routing took 22 minutes and ended with
one marker.

2 Findings
==========

Sign-off failed seven checks. The lines below are the command's own.

::

    fail setup/func/SS: -0.075859 ns (at least 0), u_recovery.high_s13[9]$_DFF_P_/QN to upd_in_data[42]$_DFF_P_/D
    fail hold/func/SS: -0.014975 ns (at least 0), upd_credit to u_output.credit_in$_SDFF_PP0_/D
    fail port_skew/func/SS/core_clk: 0.057832 ns (at most 0.053334), init_cwnd[1]$_DFF_P_/CLK at 0.3543, mean 0.2965
    fail slew/func/SS: 75 pins over; worst u_window.increment_s7[14]$_SDFF_PP0_/D 7.625 ns (at most 0.32)
    fail rules/Metal_Spacing/M4: 1 ... g_bank[1].u_rtt.rdata[0] and inst:g_bank[0].u_rtt.u_macro at 71.248 88.776 um
    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": ack_desc[15], test_mode
    fail registers: 7572 of 7572 registers' next states differ from the synthesised netlist

Each has its own cause.

- The worst setup path is a 32-bit ripple carry of 24 levels (MAJx2, OA211x2,
  OA33x2 in turn) in the send-limit addition. Synthesis mapped every adder
  and comparator to a ripple carry.
- The free registers (the configuration copies among them) sit on a tree
  that ends 55 ps after the branches behind the clock gates, because the tree
  builder balances each gate's input, not the registers behind it.
- One tie cell drove the 75 constant inputs that were left on the shared tie
  net after the scan stitching, across the whole slice.
- The two RTT macros were stacked with no gap, so the lowest pin of the upper
  one could not be reached without a spacing error.
- The equivalence check compared the chains with the synthesised netlist's
  tied SI pins, since ``[[inserted]]`` said the scan came from synthesis.

3 Fixes for the next run
========================

================================= ===========================================================
Cause                             Change
================================= ===========================================================
Ripple-carry adders               ``techmap`` with Yosys's Kogge-Stone carry before ``synth -run fine``
Free registers late               ``balance_gated_branches`` (``flow/common/clock_balance.tcl``)
Shared tie net                    ``repair_tie_fanout`` after the stitching
Abutted RTT macros                a row-snapped halo between stacked macros
Input hold of 15 ps               hold margin 10 to 20 ps
Marker left by the router         second pass on the nets the report names
Equivalence with scan             ``[[inserted]]`` stage ``layout``
Unread inputs                     ``[[allow]]`` with the reason (bit 15 reserved, no test logic)
Scan enable in the flow's timing  a false path from ``scan_en`` and ``test_mode`` in the flow only
================================= ===========================================================

With the new synthesis the placed slice was -7.9 ps at SS before any
placement (OpenSTA on the netlist, ideal clocks), against -287.4 ps with the
ripple carry. The new synthesis has 37,784 cells against 35,780.

4 Figures
=========

The following table gives the figures of the run. Timing is sign-off's, on
extracted parasitics.

=========================== =================
Figure                      slice_route_1
=========================== =================
Setup WNS at SS             -75.9 ps
Hold WNS at SS              -15.0 ps
Router markers              1
Overflow at global route    0
Wire length                 277,300 um
Cells placed                44,672
Utilisation                 55.8%
SLVT share                  5.2%
Power (TT, workload)        42.7 mW
Checks passed               21 of 28 judged
=========================== =================

The RTL check also failed, on 548 registers and 18 SRAM inputs that the
proof could not match to the RTL (``points.txt`` lists them as unmatched or
undecided). The benches passed on the final netlist (gatesim), so this is
read as a limit of the proof, which is not settled.
