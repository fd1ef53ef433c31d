.. ============================================================================
.. slice_route_5.rst
.. Slice on the rebudgeted ports with its slow clock pins buffered
.. ============================================================================

=============
slice_route_5
=============

1 Run
=====

The run is ``make slice`` on commit c6a38d1 (8 threads) in ``build/``,
followed by ``make top-views`` and ``signoff run signoff/cc_slice.toml -j 4
--record``. The stages took 24 minutes, 12 of them in detailed routing, and
the sign-off run 13 minutes. It is the first slice to pass sign-off on the
budgets of the one rebudget, and differs from ``slice_route_4`` in two
places:

- sign-off reads the rebudgeted port delays from
  ``signoff/cc_slice_budgets.toml`` (656d700);
- the tree stage buffers the register clock pins over 50 ps at SS, one
  buffer for each 30 um square they sit in (c6a38d1). It found one net::

      clock pins over 50 ps at SS: 1 nets, 4 buffers

2 Result
========

::

    SIGNOFF PASS cc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 15 figures to ``runs/signoff.csv`` instead of
comparing them, since the run was made with ``--record``.

=========================== ================ ================ ================
Figure                      slice_route_3    slice_route_4    slice_route_5
=========================== ================ ================ ================
Commit                      c4f789d          fa4a47b          c6a38d1
Setup WNS, all corners      +10.0 ps         +13.8 ps         +12.4 ps
Hold WNS, all corners       +10.0 ps         +12.9 ps         +12.0 ps
TT clock-pin slew           pass             82.2 ps, 17 pins pass
sdc check                   pass             fail (budgets)   pass
Cell area                   6,856.9 um2      6,816.5 um2      6,822.1 um2
Wire length                 288,080 um       288,610 um       288,670 um
Power (TT, workload)        42.9 mW          42.9 mW          42.9 mW
Verdict                     PASS, 29 passed  FAIL, 26 passed  PASS, 28 passed
=========================== ================ ================ ================

The clean-checkout run at 201f985 built the slice with one buffer per slow
net instead of one per square; its buffer stood where the leaf buffer
stood, and its sign-off failed ``clocks`` at 81.6 ps on 16 pins with every
other check passed (``cc_top/top_route_4.rst``). The picture is
``slice_route_5.png``.
