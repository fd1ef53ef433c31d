.. ============================================================================
.. top_egress.rst
.. Top placement with the egress select off the ready path
.. ============================================================================

===========
top_egress
===========

1 Cause
=======

Run ``scan_repair`` reached a legal detailed placement at -266.8 ps. Its fifty
worst endpoints were all stream 1 output data registers of the egress merge::

    u_egress/out_data[174]$_DFFE_PP_/D   required 1004.8  actual 1271.6  -266.8

The path ran from the ``upd0_ready`` pin through ``accept[0]``, which chose
stream 1's grant index between two picks, into the select of every level of
the 96-bit 8:1 data multiplexer, and repair had built a chain of ten buffers
on that select net.

2 Fix
=====

``cc_egress`` now selects both stream 1 candidates in full, one for each
value of ``accept[0]``, and ``accept[0]`` chooses between the two selected
words just ahead of the register. The ready input then drives one 2:1
multiplexer a bit. The top bench passes all twelve runs with the change.

3 Result
========

The run is ``make top`` on commit d385cae, with the slice views of
``slice_place_2``. Timing is at SS with placement parasitics and ideal
clocks, hold at SS and FF after hold repair.

======================== ============== ==============
Figure                   scan_repair    top_egress
======================== ============== ==============
Setup WNS (ps)           -266.8         +2.1
Setup TNS (ps)           -35,598        0
Hold SS / FF (ps)        28.7 / 10.0    31.0 / 10.1
Top cells placed         38,877         40,367
Buffers among them       11,147         11,576
Cell area (um2)          6,738          6,905
SLVT share of cells      4.4%           0.7%
======================== ============== ==============

The worst setup path is now stream 0's output data (``out_data[22]``,
+2.1 ps). The synthesised top has 36,478 cells against the planned 17,000.

The floorplan check passes 6,395 items and fails one: row station 3 is
placed with its centre at 474.3 um, beside row 2, not row 3. Timing-driven
global placement is still off (RSZ-2008 on a slice scan input buffer), and
shift mode was not timed. The picture is ``layout.png``.

Stage times on 4 threads were 31 s (synthesis), 9 s, 9 s, 71 s (placement
and stitching), 199 s (repair and detailed placement) and 16 s (report).
