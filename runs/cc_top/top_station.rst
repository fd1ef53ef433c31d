.. ============================================================================
.. top_station.rst
.. Top placement with the row stations beside their rows
.. ============================================================================

===========
top_station
===========

1 Cause
=======

In run ``top_egress`` the floorplan check failed on one item::

    FAIL row 3: station centre at y 474.3 is not beside its row

Most of row station 3's nets run down the spine to the foot, so the global
placer pulled its cells 200 um south, beside row 2. Placement regions for the
stations make this placer fail (GPL-0302), as runs ``place_free`` and
``scan_repair`` found.

2 Fix
=====

Stage 4 moves each station's cells as a block after global placement, so
that the station's centre lies level with the middle of its row, before the
scan chains are stitched by location. Legalisation and repair follow in
stage 5. Row 3's station moved 200.1 um; the others moved 6.5 to 23.1 um.

3 Result
========

The run is ``make top`` on commit 54d2497, with the slice
views of ``slice_place_2``.

======================== ============== ==============
Figure                   top_egress     top_station
======================== ============== ==============
Setup WNS at SS (ps)     +2.1           -1.0
Setup TNS at SS (ps)     0              -1.0
Hold SS / FF (ps)        31.0 / 10.1    31.0 / 10.1
Top cells placed         40,367         41,218
Buffers among them       11,576         12,427
Cell area (um2)          6,905          7,160
SLVT share of cells      0.7%           0.5%
Floorplan check          1 failure      6,396 passed
======================== ============== ==============

One endpoint (``u_egress/out_data[150]``) misses by 1.0 ps, well inside the
53 ps allowed at placement. Repair took 321 s, against 199 s before, because
the longer station-to-foot nets needed 851 more buffers.
