.. ============================================================================
.. scan_fix.rst
.. Top placement with scan chains that keep the functional nets
.. ============================================================================

========
scan_fix
========

1 Cause
=======

A count of undriven nets in the placed top (``5_detail.odb`` of run
``top_station``) found 10,183 nets with loads and no driver. The chain
stitching had connected each scan flop's QN to a new ``scan_link`` net,
which took the flop's output off its functional net. Every path from a top
flop to its loads was gone, so the figures of runs ``scan_repair``,
``top_egress`` and ``top_station`` do not describe the design and are
withdrawn.

2 Fix
=====

The stitching now joins each SI to the net that the previous flop's QN
already drives, and puts a buffer of its own on the chain's scan_in and
scan_out ports (``flow/common/scan.tcl``, used by both levels). The same
count on the new database finds no undriven net.

3 Result
========

Both runs are stages 4 and 5 of the top flow on the committed scripts of
commit 6eb9d55, in a scratch folder, with the slice views of the placed slice.
Run ``spine_move`` also moved each spine stage onto the centre of the foot
unit it talks to, and was rejected.

======================== =============== =============== ===============
Figure                   top_station     scan_fix        spine_move
======================== =============== =============== ===============
Undriven nets            10,183          0               0
Setup WNS at SS (ps)     -1.0 (invalid)  -137.7          -489.9
Setup TNS at SS (ps)     -1.0 (invalid)  -14,754         -19,405
Worst hold (ps)          +10.1           +9.8            +10.1
======================== =============== =============== ===============

The worst paths of ``scan_fix``::

    u_spine_north/q[267]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1006.7 1148.5 -141.8 (VIOLATED)
    g_row[1].u_station/slice_ack_desc[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1011.7 1148.3 -136.6 (VIOLATED)
    u_egress/out_data[146]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1010.5 1142.1 -131.6 (VIOLATED)

The first two start at ``u_timestamp/ts_reg`` and run through the 32-bit
``ts_now - tsecr`` subtraction in the ingress, a ripple carry of about 750 ps,
then about 300 ps of wire. The third runs from ``u_spine_south`` through the
egress queue bypass and the round-robin picks to the output data mux, whose
select bits drive a chain of twelve buffers (300 ps).

In ``spine_move`` the credits to rows 2 and 3, which leave ``u_spine_north``
for the slices' ``upd_credit`` pins without another register, missed by
490 ps, and the egress path did not improve (-198.2 ps). Both paths call for
RTL changes, not placement.
