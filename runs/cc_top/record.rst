.. ============================================================================
.. record.rst
.. cc_top first run to detailed placement
.. ============================================================================

=====================================================
cc_top run record: first pass to detailed placement
=====================================================

1 Inputs
========

The run used the top RTL as present in ``rtl/top`` and ``rtl/common``, the
SDC ``sdc/cc_top.sdc`` and slice views written by ``scripts/slice_views.tcl``
from ``build/cc_slice/5_detail_place.odb`` (placed, no clock tree, so the
slice clock is ideal in its Liberty). The slice outline from that view is
128.034 um x 177.39 um, larger than the planned 120 um x 175 um, which gives
a die of 294.732 um x 767.61 um with 4.05 um channels. The provisional slice
shell was used only for the first trial synthesis.

2 Results
=========

The stages gave the following figures.

================= ============ =================================================
Stage             Time (s)     Result
================= ============ =================================================
1 synth           20           34,981 top cells (5,079 um2), 8 slice blackboxes
2 floorplan       11           slices placed, 6 fences, 704 pins in 38.6 um
3 pdn             11           2,500 taps, grid M1 to M9, 96 bumps a net
4 place           226          667 port buffers, WNS -8,884 ps before repair
5 detail          619          failed in detailed placement (DPL-0036)
================= ============ =================================================

Repair in stage 5 inserted 10,103 buffers (4,052 nets) and left the
following setup figures at SS before detailed placement.

================================ ==================
Figure                           Value
================================ ==================
WNS at SS after repair_design    -3,847 ps
WNS at SS after repair_timing    -3,063 ps
TNS at SS (start points)         -454,675 ps
Violating endpoints              1,460
================================ ==================

The synthesised top has 34,981 cells, about twice the planned 17,000 and
above the 34,000 in ``signoff/cc_top.limits.toml`` before any buffer is
added. The egress queues (12,642 cells) are the largest share.

The worst endpoints are the egress queue read pointers and output data
(``u_egress/g_queue[4].rd[1]``, ``u_egress/out_data[*]``).

3 Causes
========

The global placer in this OpenROAD build fails on the fences (GPL-0302,
then GPL-0305 or GPL-0304), so stage 4 places without groups and maps each
fence's cells into its box. Without fences the placer packs the foot units
into the spine column (35 um x 508 um), and the mapping stretches them eight
times in x across the foot. The egress alone has 12,642 cells, so its nets
become long and the repair adds about 10,000 buffers. The setup result is a
placement artefact in the first place, not a statement about the RTL.

Detailed placement then failed on 359 repair buffers (``u_ahb_regs/wire*``,
``u_egress/wire*``) left over the slices or the blocked channels, beyond the
default displacement of 500 sites. ``5_detail.tcl`` now allows 150 um. That
change has not been run.

A real RTL finding stands apart from the placement. The counter read in
``u_counters`` takes ``read_select`` straight from the fabric domain into
the 24-way counter multiplexer, and the crossing bound of one core period is
missed by 201 ps after global placement. The following lines are from
``build/cc_top/reports/4_place_paths.rpt``.

.. code-block:: text

   u_counters/read_data[12]$_DFFE_PP_/D  1044  1245  -201 (VIOLATED)
   u_counters/read_data[17]$_DFFE_PP_/D  1047  1233  -186 (VIOLATED)
   ahb_hrdata[11] (output)               2368  2856  -488 (VIOLATED)

Registering the selection in the core domain once the synchronised request
arrives would remove the first group. ``ahb_hrdata`` misses its 1.6 ns
output budget by up to 488 ps, so the read data should come from a register.

4 Not done
==========

Stage 5 was not rerun after the displacement change, so there is no
``5_detail.odb``, no report stage, no hold figure after repair, no layout
picture and no run of ``scripts/check_top_floorplan.py`` on a placed top. The
check was run on ``3_pdn.odb`` (slices, pins, grid and tracks passed, fences
failed since cells were not yet placed) and on a broken copy of the
floorplan (``u_slice1`` in R0, ``u_slice4`` moved up 9 um), where it failed
with exit status 1 as intended.
