# ==============================================================================
# cc_top.sdc
# Congestion-control top level constraints (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period   10000.0
    set fabric_period 10000.0
} else {
    set core_period   1066.67
    set fabric_period 4000.0
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Capture is not timed as a mode of its own. Functional mode holds scan off and
# shift mode holds it on, as the mode table of the specification gives.
if {$mode eq "shift"} {
    # Scan enable on in shift
    set_case_analysis 1 [get_ports scan_en]
    # Test mode on in shift
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Scan enable off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Test mode off in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Ingress ports, core_clk
# ------------------------------------------------------------------------------

set core_io [at_mean_arrival core_clk]
set ack_inputs [get_ports {ack0_valid ack0_desc[*] ack1_valid ack1_desc[*]}]
set_input_delay  {*}$core_io -max 693 $ack_inputs
set_input_delay  {*}$core_io -min 0   $ack_inputs
set_output_delay {*}$core_io -max 693 [get_ports {ack0_ready ack1_ready}]
set_output_delay {*}$core_io -min 0   [get_ports {ack0_ready ack1_ready}]

set_input_delay  {*}$core_io -max 480 [get_ports {ts_now[*]}]
set_input_delay  {*}$core_io -min 0   [get_ports {ts_now[*]}]

# ------------------------------------------------------------------------------
# Egress ports, core_clk
# ------------------------------------------------------------------------------

set upd_outputs [get_ports {upd0_valid upd0_data[*] upd1_valid upd1_data[*]}]
set_output_delay {*}$core_io -max 480 $upd_outputs
set_output_delay {*}$core_io -min 0   $upd_outputs
set_input_delay  {*}$core_io -max 480 [get_ports {upd0_ready upd1_ready}]
set_input_delay  {*}$core_io -min 0   [get_ports {upd0_ready upd1_ready}]

# ------------------------------------------------------------------------------
# Scan ports, core_clk chains 0 to 14
# ------------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_io -max [expr {0.5 * $core_period}] [get_ports $core_scan_in]
set_input_delay  {*}$core_io -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_io -max [expr {0.5 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_io -min 0 [get_ports $core_scan_out]

# Each core chain's scan_out is gated by scan_en in the RTL. In functional
# mode scan_en is held low by case analysis, so the pins are constant 0 and
# no path reaches them; the top bench fails if one of them is not 0. No
# exception is set on them.

# A scan_in pin drives the scan_in pin of a slice, up to 700 um up the spine,
# and from there the SI pin of the slice chain's first flop. Functional mode
# holds scan_en low, so no flop takes its SI input and the path carries no
# data. Its setup is timed in shift mode only, and its hold in both modes.
# The top bench drives scan_in with a pattern that toggles every pin while
# scan_en is low, so its scoreboards check that scan_in reaches no functional
# state; the planted fault tests/faults/scan_in_leak.patch shows the bench
# failing when it does.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports $core_scan_in]
}

# ------------------------------------------------------------------------------
# AHB-Lite ports, fabric_clk
# ------------------------------------------------------------------------------

set fabric_io [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                           ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_io -max 1600 $ahb_inputs
set_input_delay  {*}$fabric_io -min 0    $ahb_inputs
set_output_delay {*}$fabric_io -max 1600 $ahb_outputs
set_output_delay {*}$fabric_io -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Scan ports, fabric_clk chain 15
# ------------------------------------------------------------------------------

set_input_delay  {*}$fabric_io -max [expr {0.5 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_io -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_io -max [expr {0.5 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_io -min 0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

# core_rst_n is asynchronous and has no input delay. It feeds the two-stage
# synchronisers of both domains and forces ack*_ready and upd*_valid low
# without a register. Those paths are bounded to one core period, which
# includes the output budget at the handshake ports, so a forced output
# settles within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# core_clk and fabric_clk are asynchronous. Every crossing from core_clk ends
# at the first stage of a synchroniser or at a register qualified by one, and
# is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Every crossing from fabric_clk is bounded to one core period likewise.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The configuration copy (cfg) and the counter selection (select_core) take
# data that the fabric side holds stable from its request toggle onwards. They
# load no earlier than two core edges after the toggle reaches the first stage
# of its synchroniser, so the data is bounded to two core periods.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_clocks fabric_clk] \
    -to [get_pins {u_ahb_regs/cfg[*]*/D u_counters/select_core*/D}]
# The counter value and its valid flag change only with the acknowledge
# toggle, in core reset too, and are held until the next request. The fabric
# side loads them at least two fabric periods after that toggle, so two core
# periods are a safe bound.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_clocks core_clk] \
    -to [get_pins {u_ahb_regs/counter_value*/D u_ahb_regs/counter_valid*/D}]

# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold from fabric_clk to core_clk likewise.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
