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
