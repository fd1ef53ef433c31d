.. ============================================================================
.. top_grt.rst
.. Top placement, tree and global-route trials after top_route_6
.. ============================================================================

=======
top_grt
=======

1 Runs
======

Runs ``top_grt_1`` to ``top_grt_6`` took the top from synthesis to global
routing with the changes of this round, one step more in each, and are
judged against ``top_route_6`` at the same stages. Each ran ``make -f
flow/top/top.mk top-grt`` at 8 threads in a clone of its own, on the slice of
``slice_route_5`` (the database of ``top_route_6``), with up to three runs
side by side. The figures are the flow's own: placement parasitics up to the
tree stage and global-route parasitics after it, setup at SS, hold at the
worse of SS and FF.

========== ====================================================================
Run        Change against the run before
========== ====================================================================
top_grt_1  Egress output buffer (88b3211), ingress, timestamp and egress pin
           registers held at the foot, repair margins (slew and capacitance
           20%, setup 40 ps), HB delay cells for hold, false path to the core
           scan_out pins in the flow
top_grt_2  Egress output buffers left free, HB cells kept off the budgeted
           pins (buffers there), 7_grt reads the SDC after the parasitics
top_grt_3  Scan chains by clock branch with lockup latches (8b20901), SDC read
           after the tree's balance buffers, latch behind each slice chain on
           the slice's clock
top_grt_4  As top_grt_3 with no pin register held
top_grt_5  As top_grt_3 with the pin register band at 10.8 um, 16 rows
top_grt_6  As top_grt_5 with clock_tree_synthesis -clustering_unbalance_ratio
           0.3, synthesis sorted after splitnets, mirroring moved to 6_cts
           (737fba8)
========== ====================================================================

2 Figures
=========

The following table gives the figures at each stage. Hold cells are the
instances that the hold repairs of stages 5 and 6 left in the database (HB4xp67
delay cells plus BUFx2 buffers), counted in ``6_cts.odb``; the repair's own
RSZ-0032 lines undercount the first of two passes.

=================== ============ ========== ========== ========== ========== ========== ==========
Figure              top_route_6  grt_1      grt_2      grt_3      grt_4      grt_5      grt_6
=================== ============ ========== ========== ========== ========== ========== ==========
5_detail WNS        -3.6         +1.8       +18.0      +41.0      -26.5      +28.9      +28.9
Tree WNS            -101.9       -49.7      -156.4     -186.0     -254.4     -192.6     -34.2
Tree hold           -94.1        -100.5     -253.9     -265.4     -315.1     -250.1     -105.7
After repair WNS    -61.0        -32.3      -96.5      -106.5     -160.6     -126.5     -10.7
After repair hold   +2.8         -7.9       -99.8      -101.8     -136.1     -109.8     -13.9
Hold cells          17,138       7,880      10,859     5,973      5,637      5,679      6,412
GRT WNS             -73.3        -109.9     -113.4     -137.6     -163.1     -159.0     -31.8
GRT TNS             -8,480       -26,563    -24,158    -20,434    -20,329    -14,115    -1,263
GRT hold            -16.4        -4.5       -67.4      -93.4      -115.8     -113.2     -15.9
GRT wire (um)       1,053,766    1,021,405  1,074,027  1,060,536  1,035,265  1,034,040  1,043,485
GRT overflow        0            0          0          0          0          0          0
=================== ============ ========== ========== ========== ========== ========== ==========

The figures of ``top_route_6`` leave out the core chains' ``scan_out[14]``
path (-125.3 ps at stage 5, -145.8 ps at the tree), which the flow no longer
times at the functional period. The GRT setup of ``top_grt_1`` is
read against a reference register 69 ps late (section 3).

In ``top_grt_6`` the hold cells end on these pins (instances per class,
traced forward through the chain of hold cells):

========================================== ======== ===========
End pin                                    grt_6    top_route_6
========================================== ======== ===========
Input buffers of the budgeted pins         2,457    2,005
Ingress and timestamp pin registers (D)    628      1,055
Row station D (slice outputs)              903      2,968
Scan hops (SI), all units                  1,250    9,038
Egress queue D                             248      368
Other (gates, buffers, latches)            934      1,704
Total instances named hold*                6,419    17,138
========================================== ======== ===========

The budgeted input pins take 3,085 of the 6,412. Their input delays count
from a reference register whose clock path gets no reconvergence credit
against the capturing register's, so the 5% derate on both clock paths is
made up with about 8.7 buffers a pin. The delay cells cannot stand there
(section 3), and the setup window of those pins leaves no room for a slower
cell. The slice outputs into the row stations meet the same derate across
the slice's own tree. The count stays above the 2,000 aimed at.

3 Findings
==========

Pin registers and the egress. With the egress output buffers held at the foot
(``top_grt_1``), the merge's path from the buffer occupancy to the entry
registers ran up the spine to the pick logic and back, 6 wire buffers each
way (-83.3 ps at global route). The ready inputs load 4 flip-flops since the
RTL change, and the update pins leave 586.7 ps inside the top, so the output
buffers are left to the placer from ``top_grt_2`` on. Holding the ingress pin
registers at the foot took the placement slack of the row 1 station paths
from -26.5 ps (``top_grt_4``, none held) to +28.9 ps (``top_grt_5``).

Delay cells. The repair picks HB4xp67 for every hold fix. It reads about
40 ps at FF and 100 ps at SS, so two of them on an ingress pin took that pin
to -97.4 ps of setup at global route (``top_grt_1``)::

    ack0_desc[134] (in)                              1678.4
    hold13031/Y (HB4xp67_ASAP7_75t_L)         95.9   1774.3
    hold11211/Y (HB4xp67_ASAP7_75t_L)        107.1   1882.1
    u_ingress/pin_desc[134]$_DFF_P_/D                1918.7
    slack (VIOLATED)                                  -97.4

From ``top_grt_2`` on, the budgeted pins' nets are held while the delay
cells repair the rest, and are then repaired with buffers.

Reference register. The SDC's port budgets count from the register nearest
the mean clock arrival, which it picks as it is read. 7_grt read the SDC
before the global-route parasitics and picked ``u_egress/out_count[3]``, 69 ps
after the mean at SS (925.0 against 855.7 ps) and 61 ps at FF; read after
them, it picked a register 0.5 ps from the mean. 6_cts read it before the
balance buffers went in. Both now read it last.

Tree. From ``top_grt_2`` on, the tree put ingress pin registers up to 240 ps
after the mean arrival, also with no register held (``top_grt_4``). The leaf
buffer of ``u_ingress/pin_desc[33..44]`` at y 3.8 um hung from
``clkbuf_6_48_0_core_clk_regs`` at y 412 um, through three wire buffers. The
tree builder assigns sink clusters to the branches of its H-tree with a
capacity, and the dense foot overflowed into branches up the spine. Run alone
on the placement of ``top_grt_4``, the tree left 400 registers more than
60 ps after the mean with the default ratio (latest 1,076.2 ps, mean
838.9 ps), 388 with ``-clustering_unbalance_ratio 1.0`` and 150 with 0.3
(latest 902.6 ps, mean 827.2 ps). On ``top_grt_5`` 0.3 left 71 (latest
942.4 ps, mean 824.3 ps), and 0.15 and 0.5 left 963 and 184. The flow takes
0.3 from ``top_grt_6`` on. With registers that late, the input pins' hold
could not be repaired within setup, and the second hold pass put 2,737 to
2,894 buffers on them.

Scan chains. Ordered by clock branch with lockup latches, the chains left no
hold cell on the egress queues' scan hops. On the placement of
``top_route_6`` with this stitching alone, the tree stage inserted 5,979 hold
buffers against 14,207, 751 of them on scan hops against 9,006. Of the 15
latches behind slice chains, 8 were found from the net on their input in
``top_grt_3`` to ``top_grt_5`` and moved to their slice's clock; the flow now
traces that net back through buffers.

4 Not measured
==============

None of these runs was routed within this record; ``top_grt_6`` went on to
detailed routing (``top_route_7``). The three ECO rounds, their port-register
rule, the hold mending of round 3 and a route of the changed nets alone were
tried only as round 3 on the final top of ``top_route_6`` (section 5). Sign-off, flat timing, the target checks and the
scan shift simulation were not run on any of them.

5 ECO round 3 on top_route_6
============================

Round 3 was run on the final database of ``top_route_6`` as its input, to
try the script. It found 654 port registers, eight of them the slices' clock
pins, which the rule now leaves out; repaired hold at 105 endpoints with 47
HB4xp67 cells and one buffer; and found 59 endpoints inside the 10 ps margin,
none of them mended: every one failed the setup test, which read the pin's
``slack_max`` property and now reads the worst setup path to the pin. The route
of the 49 changed nets stopped on DRT-1231 at the SE pin of the untouched
flop ``u_egress/g_queue[7].g_entry[3].data[80]``, and the round went on to
the full route::

    [ERROR DRT-1231] Pin u_egress\/g_queue\[7\].g_entry\[3\].data\[80\]$_DFF_P_/SE does not have access point
    eco: the route of the changed nets stopped on DRT-1231; wires of all 63524 routed signal nets destroyed, guides kept

That second detailed route, in the same session, stalled at 27 markers to
its last pass. A second trial destroyed the wires of every cell within 3 um
of the new cells as well (8,293 nets) before routing: the route stopped on
DRT-1231 at the same pin, and the full route after it stalled at 893
markers. The round's figures after that route were setup -19.9 ps at SS and
hold -1.3 ps at FF. Its count of 646 port registers, the slices left out,
spread 60.3 ps from their mean at SS on the layout of ``top_route_6``, where
sign-off read 61.6 ps. The ECO therefore routes the whole top again in
every round, as a first detailed route of its session, which came through
without a marker in ``top_route_5`` and ``top_route_6``.
