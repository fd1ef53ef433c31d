.. ============================================================================
.. repeat.rst
.. Stage-by-stage comparison of two builds of one commit
.. ============================================================================

======
repeat
======

1 Run
=====

Runs ``top_route_5`` and ``top_route_6`` built commit 43d2ea1 and a42dcce
(the same flow) at 8 threads and parted before detailed routing of the top
(21,066 against 20,197 violations in the first pass). To find the first stage
that differs, a clone of a42dcce rebuilt each stage with make, one at a time
at 8 threads, and each output was compared with that of ``top_route_6`` (its
build folder) by sha1. Where a database differed, both were written as DEF
and netlist and compared.

2 Slice
=======

The slice repeats. From the synthesised netlist to the views, every stage
output of the clone equalled that of ``top_route_6``:

===================================== ==========
Output                                sha1
===================================== ==========
5_detail_place.odb                    f1328756
7_cts.odb                             2d104de1
8_grt.odb                             e0dff311
9_route.odb (288,703 um of wire)      b40add2b
final.odb, final.def, final.v         ceebb80e, ae8138f4, 8aa4b635
views (LEF, netlist, three Liberty)   all five equal
===================================== ==========

Two syntheses of the slice gave the same netlist (983c6638). ``final.spef``
differs in its date line only, and ``final.gds`` in 792 bytes of date fields.
The 288,665 um of wire given before for the slice is the row of
``slice_route_5``, an in-place build of c6a38d1, not of either clean build.

3 Top
=====

Top synthesis is the first stage that differs: its netlist changed on every
run of the same script, also with address randomisation off and with one
thread. The cells and their connections were the same each time; 366 lines
differed in the names that ``insbuf`` gives its buffers on the kept nets of
``u_ingress/g_sample[*].u_rtt_subtract``. Dumps of the design after each step
of two runs were equal up to ``abc`` and first differed after ``splitnets``,
in the order of the new wires. With ``top_route_6``'s netlist in place of the
clone's, floorplan, power grid and placement equalled ``top_route_6``
(559aa811, 8e71fccc, 43cc0684); with the clone's own, the floorplan already
differed. A ``sort`` after ``splitnets`` (737fba8) gave the same netlist in
seven runs, two of them in another clone (a48eb626), with the same cells as
before, at a cost of 70 ms.

Stage 5 (repair and detailed placement) differed on identical input
(b28b4cb0 against 3431c69b). The logs differed only in the wire length after
``optimize_mirroring`` (832,789.1 against 832,785.0 um), and the DEFs only in
the orientation of 40 cells. Run on its own after reading the database, the
command gave the same result five times (76b02140), also from another folder,
with a longer environment and at one thread, and three times at the start of
6_cts (9cd935a6). 737fba8 moves it there, where it costs the same 2 s.

With mirroring left out, two runs of stage 5 still differed in 81 bytes of
the database's internal tables, with equal DEFs. Repair and detailed
placement alone repeated (c62d31ca twice), and so did setup repair alone
(d9f45eb2 twice); the hold repair and the steps run together in one session
were not compared, nor was any stage after 5. Whether those 81 bytes change
the tree or the route is not known.

4 Not checked
=============

The whole flow was not run twice end to end with the fixes. The slice views
read the slice SPEF only when it is newer than ``final.odb``; both builds used
it, so this was not the cause here.
