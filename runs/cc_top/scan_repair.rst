.. ============================================================================
.. scan_repair.rst
.. cc_top scan stitching, repair and detailed placement
.. ============================================================================

==========================================================
cc_top run record: scan chains, repair and legal placement
==========================================================

1 Inputs
========

The run used the top RTL as in ``rtl/top`` and ``rtl/common`` and slice views
written from the re-placed ``build/cc_slice/5_detail_place.odb``
(142.776 um x 177.39 um, so the die is now 324.216 um x 767.61 um). The SS,
FF and TT views were written in one session each. The SDC now times
``scan_in[15]`` and ``scan_out[15]`` against ``fabric_clk`` and the other
fifteen chains against ``core_clk``, each with half the period of its clock.

2 Cause of the stall
====================

``repair_design`` stalled because of the case analysis on ``scan_en`` and
``test_mode``, not because of the two large nets. With the case analysis
held, each inserted buffer restarts the constant propagation, and every
``repairNet`` recomputes the delays of the whole design
(``GraphDelayCalc::findDelays``, then ``ReduceToPi`` on the large nets). With
``unset_case_analysis`` on both ports and a full timing update after it, the
same netlist is repaired in about 60 s. Without that update the stall
returns. Stages 4 and 5 now release the case analysis, and stage 6 reads the
SDC as written.

3 Scan chains
=============

``flow/top/scan_chains.tcl`` stitches the chains after global placement. The
SI pins leave the tie-low net, which keeps 21 other loads and is renamed
``tie_low``, and ``scan_out[15]`` is driven by the last fabric flop. The
following table gives the chains.

=========== =============== =================================================
Chain       Top flops       Order
=========== =============== =================================================
0 to 13     652 each        core flops by height, ahead of the slice chains
14          638             core flops, ahead of slice chains 59 to 63
15          417             every ``fabric_clk`` flop
=========== =============== =================================================

Taking the SI pins off the tie net moved the worst slack after global
placement from -8,851 ps to about -2,800 ps, and the counter endpoints left
the worst list. Their paths probably took the slew of the 10,205-load net
through its other loads.

4 Results
=========

The following table compares the previous record with this run. Timing is
at SS with placement parasitics and ideal clocks.

=============================== ================== ====================
Figure                          place_free         This run
=============================== ================== ====================
WNS after global placement      -8,851 ps          -2,805.6 ps
WNS after repair_design         stalled            -641.2 ps
WNS after setup repair          not run            -271.1 ps
WNS at SS, final                not run            -266.8 ps
TNS at SS, final                not run            -35,597.9 ps
Violating endpoints             not run            248
Hold slack at SS / FF           not run            +28.7 ps / +10.0 ps
Top cells                       33,386             38,877
Repair buffers and inverters    n/a                11,147
Cell area                       6,043 um2          6,738 um2
Utilisation of foot and spine   n/a                19.1%
SLVT share (cells / area)       n/a                4.4% / 3.0%
Legal placement                 yes                yes
Floorplan check                 1 failed           1 failed
=============================== ================== ====================

Repair inserted 5,237 buffers and resized 933 cells. Setup repair removed 88
buffers, inserted 103, cloned 8 cells and swapped 1,660 cells to SLVT. Hold
repair inserted 235 buffers. The stage times were 37 s (synthesis), 12 s, 10 s,
66 s (placement), 184 s (repair and detailed placement) and 20 s (report).

The setup target of -53 ps is missed by 214 ps.

5 Worst paths
=============

The 50 worst endpoints in ``build/cc_top/reports/6_setup_ss_end.rpt`` are all
``u_egress/out_data`` flops of stream 1 (bits 101 to 191). The following lines
are from ``build/cc_top/reports/5_hold_paths.rpt``.

.. code-block:: text

   480.0  480.0 v input external delay
     4.8  484.8 v upd0_ready (in)
    54.5  673.8 v wire4491/Y (BUFx16f_ASAP7_75t_SL)
    40.9  736.2 v u_egress/cell299/Y (OR2x6_ASAP7_75t_SL)
    29.9  827.6 v u_egress/cell8200/Y (AND3x4_ASAP7_75t_SL)
    17.5 1015.6 v load_slew1167/Y (BUFx12f_ASAP7_75t_SL)
    34.9 1271.6 ^ u_egress/cell8442/Y (OR2x2_ASAP7_75t_SL)
                -266.8   slack (VIOLATED)

The cause is in the RTL. In ``rtl/top/cc_egress.sv`` line 209,
``grant_index[1]`` is selected by ``accept[0]``, which line 153 takes from
``upd0_ready``. ``grant_index[1]`` is the select of the 96-bit 8:1 data mux
of stream 1 (line 231), so the late ready input of stream 0 reaches 387 mux
selects at the first mux level before ``out_data[1]``. The comment at line
197 says the ready inputs only select at the end, which holds for the grants
but not for the data mux. Building ``selected`` of stream 1 for both
``pick1_after`` and ``pick1_alone`` and choosing between them with
``accept[0]`` in front of the register would leave one 2:1 mux after the
ready input.

Two placement effects add to it. The egress (12,789 cells) is spread from
5 um to 442 um up the spine, so about 210 ps pass between the
``upd0_ready`` pin and the first egress gate. ``repair_design`` also drives
the 387 selects through a daisy chain of ten ``load_slew`` and ``wire``
buffers (about 190 ps), which setup repair only sizes up.

6 Trials that failed
====================

The following table lists what was tried and dropped.

===================================== ==========================================
Trial                                 Result
===================================== ==========================================
Timing-driven global placement        RSZ-2008 on ``input374/Y`` (scan_in[0])
Same, before stitching                RSZ-2008 on the same pin
Same, slice scan_in nets dont_touch   RSZ-2008 on the same pin
``repair_design -buffer_gain 4``      EST-0104, option deprecated
``repair_design -pre_placement``      -376 ps after setup repair (worse)
===================================== ==========================================

The pin ``input374/Y`` drives ``u_slice0/scan_in[0]``, which has no
capacitance and no arcs in the slice view.

7 Open items
============

* The egress RTL change of section 5 is needed for the setup target.
* ``scripts/check_top_floorplan.py`` fails on row station 3 (mean height
  524.8 um, beside row 2), as in the previous run.
* The slice view has ``scan_en`` at 9,098 fF and ``scan_in`` and
  ``test_mode`` at 0 fF. The top buffers driving the eight slice ``scan_en``
  pins (``wire4536`` to ``wire4655``) show slews of about 7.2 ns, which only
  a buffer tree inside the slice can remove. The slice chains are not
  stitched yet.
* The ``cc_sync`` inputs in ``u_ahb_regs``, ``u_counters`` and
  ``u_core_reset_sync`` show slews of 0.77 ns to 1.03 ns, and 25 station
  outputs exceed 320 ps by up to 27 ps (``6_electrical.rpt``). These were not
  analysed.
* The chains were traced in ``5_detail.odb`` from each ``scan_in`` port
  through its top flops to the expected slice pin (``scan_out[15]`` for chain
  15). They were not simulated, and the shift mode was not timed.
* Removing the ``load_slew`` and ``wire`` buffers of the 200 worst paths
  after ``repair_design`` and repairing again was stopped after seven minutes
  in setup repair without a result.
* The sign-off command was not run on this database.
