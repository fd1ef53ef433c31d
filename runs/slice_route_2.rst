.. ============================================================================
.. slice_route_2.rst
.. Slice to GDS with the fixes of the first routed run
.. ============================================================================

=============
slice_route_2
=============

1 Run
=====

The run is ``make slice RUN=slice_route_2`` on commit 4353ec2 (8 threads),
followed by ``make top-views`` and ``signoff run signoff/cc_slice.toml``
in full. It carries every fix listed in ``slice_route_1.rst``. The stages
took 27 minutes, 14 of them in detailed routing.

2 Clock tree
============

The balancing of the gated branches delayed 13 of the 29 clock gates in
three rounds, and one buffer was added ahead of one SRAM clock pin::

    core_clk gate balance round 0: free registers at 344.9 ps, 8 gates delayed
    core_clk gate balance round 1: free registers at 344.9 ps, 4 gates delayed
    core_clk gate balance round 2: free registers at 344.9 ps, 1 gates delayed
    core_clk gate balance round 3: free registers at 344.9 ps, 0 gates delayed

Setup was +2.2 ps after repair at the tree, and hold repair added 143
buffers. The router ended with no marker and no ripped-up net.

3 Result
========

The following table compares the two runs. Timing is sign-off's, on
extracted parasitics, in every mode at every corner.

=========================== ================ ================
Figure                      slice_route_1    slice_route_2
=========================== ================ ================
Setup WNS                   -75.9 ps         +11.2 ps
Hold WNS                    -15.0 ps         +9.0 ps
Port registers off mean     57.8 ps          within 53.3 ps
Router markers              1                0
Synthesised cells           35,774           37,778
Cells placed                44,672           47,167
Core                        140.6 x 175.2 um 142.8 x 175.2 um
Utilisation (flow report)   55.8%            55.7%
SLVT share                  5.2%             0.5%
Wire length                 277,300 um       288,931 um
Power (TT, workload)        42.7 mW          42.9 mW
Checks failed               7                1 (rtl)
=========================== ================ ================

Sign-off said::

    SIGNOFF FAIL cc_slice (not signed off): 27 passed; failed: rtl

4 Open
======

The ``rtl`` check fails on the entry arrays of ``cc_issue``::

    fail registers: 345 of 7678 registers' next states differ from the RTL: u_issue.entry_depends[1][0], ...
    fail macros: 66 of 706 macro inputs differ from the RTL: g_bank[1].u_scoreboard.u_macro/addr_in[7], ...

Of the 345, 20 are proved different and the rest are unmatched or
undecided. The netlist has bits such as ``u_issue.entry_depends[0][10]``
that the RTL does not have, and the RTL has bits such as
``u_issue.entry_older[4][6]`` that the netlist does not, so the arrays are
named by memory word on one side and by entry on the other. The proof
against the synthesised netlist (``equiv``) and the benches on the final
netlist (``gatesim``) pass. The item stands in ``signoff/pending`` until
synthesis keeps those registers' names.
