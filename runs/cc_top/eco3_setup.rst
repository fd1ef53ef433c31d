.. ============================================================================
.. eco3_setup.rst
.. Round 3 of the ECO on top_route_15, setup on the input pins
.. ============================================================================

==========
eco3_setup
==========

1 Cause
=======

``top_route_15`` (clean checkout of d2bbb9a) missed the top's sign-off by
0.73 ps of setup at func/SS on four input-pin registers of ``u_ingress``
(record top_route_15). Its round 3 had repaired setup to 0.0 ps on the
extracted round-2 result, and after 136 hold buffers and the routing of 258
changed nets the flow read -1.2 ps.

Each trial below ran round 3 of the ECO by hand with the commands of
``make`` (``7_eco.tcl`` at 8 threads, ``8_report.tcl``, the GDS stream and
its check) on ``top_route_15``'s round-2 database (``7_eco_2.odb`` and its
SPEF), with the slice of ``top_route_15``, then ``signoff run
signoff/cc_top.toml --only timing -j 4`` and flat timing (four sessions, two
threads each). None is a clean-checkout run.

2 Trials
========

The following table gives each trial and its result (ps, sign-off's timing
group at func/SS for setup, FF for hold).

============ ======= =============================== ====================== =================
Trial        Commit  Round 3 change                  Routed, flow (ps)      Sign-off timing
============ ======= =============================== ====================== =================
eco3_setup_1 ccb0a43 setup margin 5 ps in the repair setup -0.9, hold +10.0 setup -0.195 ps,
                     and in the hold repair's guard                         1 of 23,485
eco3_setup_2 1907ec9 hold buffer off each endpoint   not routed             not run
                     inside the margin, after the
                     repairs
eco3_setup_3 d512430 the same before the repairs,    stopped, GRT-0703      not run
                     with ``remove_buffers``
eco3_setup_4 139b6f1 the same by odb edits           setup 0.0, hold +10.0  PASS, slack 30 of
                                                                            30, hold +10.0
============ ======= =============================== ====================== =================

``eco3_setup_1``: the repair found 310 endpoints inside the margin and
resized 567 cells, leaving 14 inside it (RSZ-0062); 1,090 routed nets
changed and routed to 0 markers. Sign-off's one miss::

    fail setup/func/SS: -0.000195 ns (at least 0), ack1_desc[108] to
    u_ingress/pin_desc[268]$_DFF_P_/D; 1 of 23485 endpoints miss

That path runs through nine hold buffers and the input buffer (209 ps at
SS). Its input delay counts from the reference register
``g_row[1].u_station/slice_ack_desc[269]`` at 821.2 ps (late), while the
pin register captures at 705.6 ps (early), with no reconvergence credit
between the two clock paths. The flow's STA on the routed result read
setup -0.88 ps and hold +33.3 ps at FF on it, so one hold buffer could go.
The setup repair neither removes nor shrinks hold buffers. Flat timing met
both modes at SS and FF (setup 0.00 ps, FF hold +7.26 ps).

``eco3_setup_2`` took the hold buffers off after the repairs and found none
of the 14 endpoints left inside the margin: the nets that the repairs edit
are timed without wires until routing (EST-0027), so the repaired paths
read optimistic there. It was stopped before routing, since its database
equals that of ``eco3_setup_1``.

``eco3_setup_3`` made the choice before the repairs, on the extracted
parasitics alone, and stopped on ``remove_buffers`` inside the incremental
global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to
    the pin position.

``eco3_setup_4`` bypasses each chosen buffer with odb edits, as the round
already moves clock leaves. Its log::

    eco: 225 of 310 setup endpoints inside the margin lose a hold buffer
    [INFO RSZ-0094] Found 85 endpoints with setup violations.
    [INFO RSZ-0051] Resized 115 instances: 29 up, 0 up match, 0 down, 86 VT
    [INFO RSZ-0032] Inserted 136 hold buffers.
    eco: detailed routing ended with 0 markers

Its final report: setup 0.0 ps at SS, hold +11.2 ps at SS and +10.0 ps at
FF, 53,362 top cells (225 fewer than ``top_route_15``), 8,724.8 um2.
Sign-off's timing group passed (``parasitics``, ``electrical``, ``slack``
30 of 30, ``corners``, ``clocks``, ``constrained``, ``exceptions``,
``sdc``; SIGNOFF PARTIAL, as ``--only`` gives). Flat timing met both
modes at SS and FF, every session with exit status 0:

=========== ============ ============ ===============================================
Session     Setup (ps)   Hold (ps)    Top-port paths, reported apart
=========== ============ ============ ===============================================
func SS     0.00         +11.15       setup -41.41 ps at ``u_ingress/pin_desc[25]``
func FF     +113.48      +7.26
shift SS    +3,938.16    +11.15
shift FF    +4,225.77    +7.26
=========== ============ ============ ===============================================

3 Not checked
=============

The trials ran the timing group of sign-off alone. Round 3 of 139b6f1 is
judged in full by the clean-checkout run ``top_route_16``.
