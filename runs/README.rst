.. ============================================================================
.. README.rst
.. Placement runs of cc_slice
.. ============================================================================

=========================
cc_slice placement runs
=========================

Each row is one run of ``make report`` through detailed placement. Timing is
read at the SS corner with placement parasitics and ideal clocks. The
utilisation counts standard cells, taps and macros over the core.

The following table lists the runs.

================ ============ ========== ========== ======= ====== ====== ===== ======================
Run              Setup (ps)   TNS (ps)   Hold (ps)  Cells   Util.  SLVT   Core  Record
================ ============ ========== ========== ======= ====== ====== ===== ======================
slice_place_rtl1 -183.3       -11619.4   -9.9 (FF)  39,459  0.520  3.1%   145.4 ``slice_place_rtl1.rst``
================ ============ ========== ========== ======= ====== ====== ===== ======================

The core height is 175.23 um in every run. The core column gives the width in
micrometres.
