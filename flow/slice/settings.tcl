# ==============================================================================
# settings.tcl
# cc_slice implementation settings by stage
# ==============================================================================
# Plain 'set NAME VALUE' lines only: scripts/check_floorplan.py reads this file too.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_name          cc_slice
set clock_port           core_clk
set scan_enable_port     scan_en
set scan_buffer_cell     BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set abc_delay_target     750
set kept_units           "cc_issue cc_rtt cc_window cc_divider cc_recovery cc_scoreboard cc_output"
set scan_flop_prefix     SDFH
set clock_gate_cell      ICGx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set target_utilisation   0.53
set core_height          175.0
set frozen_core_width    142.776
set core_margin          1.08
set tap_area_share       0.02
set channel_width        10.0
set macro_halo           1.0
set pin_layers           "M4 M6"
set pin_edge             east
set min_routing_layer    M2
set min_clock_layer      M4
set max_routing_layer    M6
set macro_orientation    MY

# Macro columns from the far (west) edge inwards: name, master, instance pattern.
set macro_columns        "context fakeram_256x128 *u_context* scoreboard fakeram_256x128 *u_scoreboard* rtt fakeram_256x64 *u_rtt*"

# ------------------------------------------------------------------------------
# Power grid and taps
# ------------------------------------------------------------------------------

set tap_distance         25
set strap_pitch_m5       5.4
set strap_pitch_m6       5.4
set supply_pin_layer     M6

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set thread_count         8
set place_density        0.62
set setup_margin         0
set repair_tns_percent   100
set repair_iterations    400
set slvt_share_limit     0.32
set utilisation_window   0.04

# ------------------------------------------------------------------------------
# Clock tree and hold
# ------------------------------------------------------------------------------

set sram_clock_pin       clk
set sram_clock_buffer    BUFx4_ASAP7_75t_L
set sram_clock_lead      40
set sram_clock_steps     8
set gate_delay_rounds    4
set gate_delay_tolerance 15
set cts_buffer           BUFx12_ASAP7_75t_L
set cts_cluster_size     20
set cts_cluster_diameter 40
# Register clock-pin slew at SS on placement estimates, below sign-off's 60 ps
# at TT with room for the routed wire
set clock_pin_slew       50
set clock_pin_group      30
set hold_margin          20
set hold_cells           "*/HB*xp67_ASAP7_75t_L"

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

set route_adjustment     0.25
set route_end_iteration  64
set filler_cells         "FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L"
