.. ============================================================================
.. slice_route_3.rst
.. Slice to GDS with array names kept for the rtl check
.. ============================================================================

=============
slice_route_3
=============

1 Run
=====

The run is ``make slice`` on commit c4f789d (8 threads), followed by
``make top-views`` and ``signoff run signoff/cc_slice.toml`` in full. The
stages took 25 minutes, 13 of them in detailed routing. It differs from
``slice_route_2`` in two places:

- Synthesis maps the register arrays of ``cc_issue`` one word per element
  (``memory -nowiden -nordff`` ahead of ``synth``). Before, ``opt_mem_widen``
  joined four or eight elements into one word and named the flops by it, so
  ``entry_depends[1][0]`` held element 4, bit 0, and the ``rtl`` check paired
  it with the wrong RTL bit.
- The core width is the frozen 142.776 um. The width derived from the new
  synthesis would have been 142.884 um, and is now only reported.

2 Clock tree and routing
========================

The gated-branch balance delayed five clock gates in two rounds, and hold
repair added 121 buffers::

    core_clk gate balance round 0: free registers at 344.5 ps, 4 gates delayed
    core_clk gate balance round 1: free registers at 344.5 ps, 1 gates delayed
    core_clk gate balance round 2: free registers at 344.5 ps, 0 gates delayed

The router ended with 0 violations after 71 at its first pass, and the
second pass had no net to rip up.

3 Result
========

The following table compares the run with ``slice_route_2``. Timing is
sign-off's, on extracted parasitics, in every mode at every corner.

=========================== ================ ================
Figure                      slice_route_2    slice_route_3
=========================== ================ ================
Setup WNS                   +11.2 ps         +10.0 ps
Hold WNS                    +9.0 ps          +10.0 ps
Router markers              0                0
Synthesised cells           37,778           37,868
Cells placed                47,167           47,663
Core                        142.8 x 175.2 um 142.8 x 175.2 um
Utilisation (flow report)   55.7%            55.9%
Wire length                 288,931 um       288,080 um
Power (TT, workload)        42.9 mW          42.9 mW
rtl check                   4 of 6 items     every item
=========================== ================ ================

The first sign-off run passed every check and failed ``rtl`` only on its
two pending rows, which no longer had a miss under them::

    fail pending/registers: nothing fails under the pending row cc_slice:rtl:registers: remove the row
    fail pending/macros: nothing fails under the pending row cc_slice:rtl:macros: remove the row

The rows were removed and the run was made again on the same layout.
Forty-seven compare points, the diagonal bits of ``entry_depends`` and
``entry_older`` among them, rest on random cycles rather than a proof, as
the check reports::

    note: not a full proof: 47 of 23841 compare points rest on 20000 random cycles

4 Not checked here
==================

The mutant survivors are the two argued in ``tests/README.rst``. The drc
check ran on 54 of the die's 270 windows, as the command draws them.
