.. ============================================================================
.. top_route_7.rst
.. Detailed routing and ECO of run top_grt_6
.. ============================================================================

===========
top_route_7
===========

1 Run
=====

The global-routed top of ``top_grt_6`` (flow of 737fba8) was taken on in
its clone with ``make -f flow/top/top.mk top-route`` and then ``top-eco``,
at 8 threads, with the ECO script of 2eaa248. It is not a clean checkout:
the stages up to global routing were those of ``top_grt_6``, whose databases
were dated forward by hand after a comment-only edit of the settings, so
that make did not run them again. Sign-off, flat timing, the target checks
and the scan shift simulation were not run.

2 Detailed routing
==================

Detailed routing took 1,700.8 s (28 min) and ended with 0 violations and no
antenna violation. The ECO's first round read the routed top on its
extracted parasitics before any edit::

    before
      ss max slack -31.8 ps, tns -2792.4 ps
      ss min slack -31.8 ps, tns -687.3 ps
      ff min slack -32.6 ps, tns -1476.8 ps
    before slice clock pins ss: 423.3 to 491.1 ps, spread 67.7 ps
    before port registers ss: 749, 741.9 to 804.0 ps, mean 758.2 ps, skew 45.8 ps
    before port registers ff: 749, 469.6 to 518.3 ps, mean 484.4 ps, skew 33.9 ps

The following table sets these against ``top_route_6`` at the same point.

=============================== ============== ==============
Routed top before the ECO       top_route_6    top_route_7
=============================== ============== ==============
Setup WNS, SS                   -110.0 ps      -31.8 ps
Setup TNS, SS                   -21,927 ps     -2,792 ps
Hold WNS, FF                    -22.0 ps       -32.6 ps
Port register spread, SS        n/a            45.8 ps (limit 53.3)
Detailed routing                33 min, 0      28 min, 0
=============================== ============== ==============

The worst setup endpoint is an ingress pin register
(``u_ingress/pin_desc[211]``), which the round's setup repair took to 0 by
resizing 657 cells. The worst hold endpoints are D pins of the egress queue
entries of slice 5 (``u_egress/g_queue[5].g_entry[1].data[28]``, -32.6 ps at
FF), whose gated branch arrives late. The goal of 20 ps of setup before the
ECO is missed by 11.8 ps.

The unit extents of the routed top (``layout_png.py`` on ``7_route.odb``,
picture ``top_route_7.png``; the fill hides the cells) put the ingress at the
foot and the egress queues up the spine beside rows 0 and 1::

    unit                    cells   x min   x max   y min   y max  x mean  y mean
    u_egress                13207   151.0   207.1     4.0   332.4   186.7   232.7
    u_ingress                3534   140.5   195.3     6.2   139.9   170.6    26.5
    u_timestamp                64   182.9   198.8    10.5    19.4   193.1    15.5
    g_row[1].u_station       2018   150.4   207.9    57.5   407.2   175.6   311.5

3 ECO
=====

Round 1 (1,887 s) put 15 delay buffers ahead of seven slice clock pins,
delayed 42 of 288 late registers with 47 buffers (no register on a port),
upsized 67 drivers over the slew margin on the extracted parasitics (the
worst, ``u_egress/cell1701``, at 326.0 ps), repaired setup to 0 on its own
estimate, and inserted hold cells at 1,209 endpoints (RSZ-0064 left 4 inside
the margin). Its full route went from 17,500 markers to 0 in 8 passes. On the
extracted result::

    after
      ss max slack -15.8 ps, tns -254.5 ps
      ss min slack 11.3 ps, tns 0.0 ps
      ff min slack -1.2 ps, tns -1.3 ps
    after slice clock pins ss: 495.0 to 520.1 ps, spread 25.2 ps
    after slice clock pins ff: 315.8 to 340.7 ps, spread 24.8 ps
    after port registers ss: 749, 741.9 to 807.3 ps, mean 758.5 ps, skew 48.8 ps
    after port registers ff: 749, 469.5 to 521.1 ps, mean 484.6 ps, skew 36.5 ps

The following table sets the flow's figures after each round against
``top_route_6``.

=============================== ============== ==============
After ECO round                 top_route_6    top_route_7
=============================== ============== ==============
Round 1 setup WNS / TNS, SS     n/a            -15.8 / -254.5 ps
Round 1 hold WNS, FF            n/a            -1.2 ps
Round 1 port register spread    n/a            48.8 ps SS, 36.5 ps FF
Round 2 setup WNS / TNS, SS     -15.3 ps / n/a -8.8 / -47.2 ps
Round 2 hold WNS, FF            -6.4 ps        +2.4 ps
Round 2 port register spread    n/a            50.0 ps SS, 37.4 ps FF
Round 2 slice clock spread, SS  n/a            31.5 ps
=============================== ============== ==============

Round 2 was started by hand with the ECO script of 94b6452 (every round
routes the whole top again), since the script of the first make call would
have routed only the changed nets. It took 27 minutes: it delayed 3 of 58
late registers, upsized 8 drivers, inserted hold cells at 99 endpoints
(RSZ-0064 left 2 inside the margin), and its full route went from 17,283
markers to 0 in 8 passes. On the extracted result::

    after
      ss max slack -8.8 ps, tns -47.2 ps
      ss min slack 17.6 ps, tns 0.0 ps
      ff min slack 2.4 ps, tns 0.0 ps
    after slice clock pins ss: 488.5 to 519.9 ps, spread 31.5 ps
    after port registers ss: 749, 742.6 to 808.8 ps, mean 758.8 ps, skew 50.0 ps
    after port registers ff: 749, 470.1 to 522.1 ps, mean 484.7 ps, skew 37.4 ps

The slice clock pins spread 31.5 ps at SS on the flow's parasitics, over the
30 ps of the target, which the target check reads on sign-off's. Round 3, the
report and GDS stages, sign-off, flat timing, the target checks and the scan
shift simulation were not run on this top.
