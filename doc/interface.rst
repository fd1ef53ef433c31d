.. ============================================================================
.. interface.rst
.. Ports, formats and registers of cc_top and cc_slice
.. ============================================================================

=====================================================
Zippeite-TOE congestion-control interfaces
=====================================================

1 Top-level ports
=================

All ``core_clk`` ports are sampled and driven on the rising edge. Descriptor,
update and register formats are given in the specification, sections 2 and 7.

=================== ====== ===== ============ ===================================
Port                Width  Dir   Clock        Function
=================== ====== ===== ============ ===================================
core_clk            1      in    -            core clock, 937.5 MHz
fabric_clk          1      in    -            AHB clock, 250 MHz
core_rst_n          1      in    async        core reset, active low
fabric_rst_n        1      in    fabric_clk   HRESETn, active low
ack0_valid          1      in    core_clk     port 0 descriptor valid
ack0_ready          1      out   core_clk     port 0 ready
ack0_desc           160    in    core_clk     port 0 descriptor
ack1_valid          1      in    core_clk     port 1 descriptor valid
ack1_ready          1      out   core_clk     port 1 ready
ack1_desc           160    in    core_clk     port 1 descriptor
upd0_valid          1      out   core_clk     stream 0 update valid
upd0_ready          1      in    core_clk     stream 0 ready
upd0_data           96     out   core_clk     stream 0 update
upd1_valid          1      out   core_clk     stream 1 update valid
upd1_ready          1      in    core_clk     stream 1 ready
upd1_data           96     out   core_clk     stream 1 update
ts_now              32     in    core_clk     transmit scheduler's TSval count
ahb_hsel            1      in    fabric_clk   AHB-Lite slave select
ahb_haddr           32     in    fabric_clk
ahb_htrans          2      in    fabric_clk
ahb_hwrite          1      in    fabric_clk
ahb_hsize           3      in    fabric_clk
ahb_hburst          3      in    fabric_clk   not used
ahb_hprot           4      in    fabric_clk   not used
ahb_hmastlock       1      in    fabric_clk   not used
ahb_hwdata          32     in    fabric_clk
ahb_hready          1      in    fabric_clk
ahb_hreadyout       1      out   fabric_clk
ahb_hresp           1      out   fabric_clk
ahb_hrdata          32     out   fabric_clk
scan_en             1      in    -            scan shift enable
test_mode           1      in    -            test mode
scan_in             16     in    -            scan chain inputs
scan_out            16     out   -            scan chain outputs
=================== ====== ===== ============ ===================================

2 Slice ports
=============

=================== ====== ===== ================================================
Port                Width  Dir   Function
=================== ====== ===== ================================================
core_clk            1      in    core clock
rst_n               1      in    synchronous reset, active low
ack_valid           1      in    descriptor valid (no ready: credit flow)
ack_desc            160    in    slice descriptor
ack_credit          1      out   one ingress queue entry freed
upd_valid           1      out   update valid
upd_data            96     out   update
upd_credit          1      in    one egress queue entry freed at the top
cfg_mss             14     in    configuration, quasi-static
cfg_mss_recip       23     in
cfg_mss_sq          27     in
cfg_init_cwnd       16     in
cfg_init_ssthresh   24     in
cfg_rto_init        16     in
cfg_rto_min         16     in
cfg_rto_max         16     in
evt_ack             1      out   ACK descriptor processed
evt_rxt             1      out   update with a retransmission
evt_timeout         1      out   TIMEOUT descriptor processed
scan_en             1      in    scan shift enable
test_mode           1      in    test mode
scan_in             8      in    scan chain inputs
scan_out            8      out   scan chain outputs
=================== ====== ===== ================================================

3 Descriptor and update formats
===============================

The formats are defined in the specification. The following table gives the
section for each port.

=================================== ====== ==================================
Port                                Bits   Specification
=================================== ====== ==================================
``ack0_desc``, ``ack1_desc``        160    section 2.1
``ack_desc`` (slice)                160    section 2.2
``upd0_data``, ``upd1_data``        96     section 2.3
``upd_data`` (slice)                96     section 2.3
``cfg_*`` (slice)                   152    section 2.5
``ts_now``                          32     section 8
=================================== ====== ==================================

At the top, a descriptor is accepted at a rising edge of ``core_clk`` at which
``ack*_valid`` and ``ack*_ready`` are both high. A descriptor offered while
``ack*_ready`` is low is not accepted, and the source may change or withdraw
it. Each port can accept one descriptor a cycle. An update leaves at an edge
at which ``upd*_valid`` and ``upd*_ready`` are both high. While ``upd*_valid``
is high and ``upd*_ready`` low, ``upd*_valid`` and ``upd*_data`` hold, and the
update stays in its stream's output buffer. With ``upd*_ready`` high each
stream can carry one update a cycle. The ready and valid outputs come from
flip-flops, except that a core reset forces them low at once (specification
section 6.1).

The slice ports have no ready and use credits instead. The top drives
``ack_valid`` only against a credit of the slice's ingress queue, and each
cycle with ``ack_valid`` high carries one descriptor. The slice returns one
``ack_credit`` pulse for every queue entry that issues. The slice drives
``upd_valid`` only against a credit of its egress queue at the top, which
returns one ``upd_credit`` pulse for every entry freed. The ``evt_*``
outputs pulse once for each event (specification section 3.8).

4 AHB-Lite slave
================

The register map is given in specification section 7. Every transfer is
served as a single transfer. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are not used, so a burst is served as a series of single
transfers. The following table gives the data phase of each kind of access.

====================== ================================ ======== =====================================
Access                 Condition                        Response Data phase
====================== ================================ ======== =====================================
Fabric-domain register                                  OKAY     no wait state, except that an access
                                                                 may wait while the derived values of
                                                                 a new MSS are computed in the 32
                                                                 ``fabric_clk`` cycles after the
                                                                 write, at most 32 wait states
Counter read           count captured, valid flag set   OKAY     wait states until the acknowledge
                                                                 returns from ``core_clk``
Counter read           core in reset, not ready or      ERROR    two ERROR cycles, no wait state
                       without configuration at the
                       address phase
Counter read           valid flag 0, or core in reset   ERROR    wait states until the acknowledge
                       or not ready, at the acknowledge          returns, then two ERROR cycles
Error access           listed in section 7              ERROR    two ERROR cycles
Any access             ``fabric_rst_n`` low             none     ``ahb_hreadyout`` high,
                                                                 ``ahb_hresp`` low
====================== ================================ ======== =====================================

The number of wait states on a counter read depends on the phase of the two
clocks. With two-stage synchronisers it is three to five cycles (derived), and
software must not rely on the count. In the first ERROR cycle
``ahb_hreadyout`` is low and ``ahb_hresp`` high. In the second both are high.

5 Requests that meet
====================

The following table gives the outcome wherever two requests meet on one
address or resource. Where the outcome is free, any order is correct and a
testbench must accept each of them.

==== ================================= ===================================================== ========
Case Requests                          Outcome                                               Spec
==== ================================= ===================================================== ========
M1   A descriptor of a connection      The later descriptor stays in the slice's ingress     4.4
     that is in flight or parked in    queue until the earlier one has written back, then
     its slice                         reads the written state from the SRAM, 12 cycles or
                                       more after the earlier read. Entries of other
                                       connections may pass it. The updates leave in
                                       acceptance order.
M2   Both ports with a head for one    One enters the slice in that cycle and the other      5.2
     slice in one cycle                waits in its port's skid. The older head goes first.
                                       Between heads of different connections that arrived
                                       in one cycle the order is free.
M3   Both ports with one connection    Port 0's descriptor is the older one. Port 1's is     5.2, 4.4
     in one cycle                      held until port 0's has been sent to the slice, and
                                       the slice processes and reports them in that order.
M4   Two grants on one egress stream   Never occurs. The merge grants at most one slice to   5.3
                                       each stream in a cycle. Which of several waiting
                                       slices is granted is free, because they hold
                                       different connections.
M5   A slice's update held in one      The slice's next update is granted only on that       5.3
     stream's output buffer            stream, so it leaves after the held one. Other
                                       slices may use the other stream meanwhile.
M6   AHB access during a core reset    Fabric-domain registers are served as usual. STATUS   6.2, 6.3,
                                       shows the core in reset once the fabric side has      7
                                       seen it. A counter read ends with ERROR, except that
                                       a read whose count was captured before the reset
                                       reached the core may return that count. Which of the
                                       two occurs near the start of the reset is free. A
                                       configuration write is accepted as in M11.
M7   AHB access in the first cycle     Served as usual, because ``fabric_rst_n`` is          6.1
     after a fabric reset              released synchronously and is a synchronous reset
                                       of the fabric domain.
M8   AHB access in the first cycle     Fabric-domain registers are served as usual. A        6.2, 7
     after a core reset                counter read ends with ERROR, because the core holds
                                       no configuration until the transfer that follows the
                                       reset has arrived.
M9   Counter read while the counter    The captured value is the count at the capture edge.  6.3
     increments                        The order between the capture and an increment in
                                       the same cycle is free.
M10  Configuration write during a      The transfer in flight carries the configuration as   6.2
     transfer                          it was loaded. The write marks the configuration
                                       pending, and another transfer with the whole
                                       configuration follows the acknowledge. Until it
                                       arrives the core keeps the values of the first.
M11  Configuration write while the     Accepted with OKAY. The core receives the value with  6.2
     core is in reset                  the whole configuration that it fetches after the
                                       reset, before ``ack0_ready`` and ``ack1_ready``
                                       rise.
M12  MSS write while the derived       ``MSS_RECIP``, ``INIT_CWND`` and ``cfg_mss_sq``       2.5
     values of an earlier MSS are      follow the MSS written last. No transfer carries
     computed                          derived values of one MSS with another MSS.
M13  SENT and ACK of one connection    Processed in acceptance order like any two            5.2, 4.4
                                       descriptors of one connection, with port 0 first
                                       within a cycle. Each sees the state left by the one
                                       before. The upstream merge sets the order.
M14  Two configuration writes back to  Both registers are written in order, and the later    6.2
     back                              value wins where both hit one register. The core
                                       receives them in one transfer or in two, and whether
                                       it runs for a while with only the first applied is
                                       free. After the last transfer the core holds what
                                       software reads back.
==== ================================= ===================================================== ========
