.. ============================================================================
.. slice_route_4.rst
.. First slice on the rebudgeted ports, from a clean checkout
.. ============================================================================

=============
slice_route_4
=============

1 Run
=====

The run is ``make signoff`` in a fresh clone of commit fa4a47b (8 threads,
``SIGNOFF_JOBS=8``, an empty HOME), the first slice built against the port
budgets of the one rebudget (``doc/budgets.rst``, section 5). Its step
``signoff-slice`` took the slice to GDS and ran ``signoff run
signoff/cc_slice.toml`` in full. The run was stopped during the top's
detailed routing, once the slice result below was read.

2 Result
========

The slice sign-off failed two checks::

    FAIL  clocks       8 of 10 items passed, 272 s
            fail slew/func/TT: 82.153 ps (at most 60), init_ssthresh[22]$_DFF_P_/CLK; 17 of 7573 pins over
    FAIL  sdc          16 of 20 items passed, 272 s
            fail input_delay/func: ack_desc[0], ack_desc[100], ack_desc[101] and 157 more: [0, 0.5415] ns
                 against the mean clock arrival at SS (min at most 0, max at least 0.682669); ...
    SIGNOFF FAIL cc_slice (not signed off): 26 passed; failed: clocks, sdc

Setup was +13.8 ps and hold +12.9 ps in every mode and corner, with 0
router markers, and the other 26 checks passed.

3 Causes and fixes
==================

``sdc``: the sign-off configuration still stated the starting shares of the
port budgets (64% and 60% of the period) while the SDC carried the
rebudgeted delays. ``scripts/slice_budgets.py`` now writes the per-mode
``[[timing.port]]`` entries to ``signoff/cc_slice_budgets.toml`` from the
same record, and ``cc_slice.toml`` includes it (656d700). ``signoff run
--only sdc`` on this slice then passed.

``clocks``: the tree builder left leaf net ``clknet_leaf_28_core_clk_regs``
across 110 um of the slice, with six ``init_ssthresh`` registers 70 um from
their leaf buffer. On placement estimates after the tree they read 79 ps at
SS; routed, 89 ps at SS and 82 ps at TT. The tree stage now gives every
register clock pin over 50 ps at SS a buffer beside it
(``clock_pin_slew``, 3da952c and 201f985).
