# ==============================================================================
# settings.tcl
# cc_top implementation settings by stage
# ==============================================================================
# Plain 'set NAME VALUE' lines only: scripts/check_top_floorplan.py reads them too.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_name          cc_top
set slice_name           cc_slice
set slice_count          8
set row_count            4
set thread_count         4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set abc_delay_target     850
set scan_flop_prefix     SDFH
set scan_enable_port     scan_en
set keep_modules         "cc_ingress cc_egress cc_counters cc_ahb_regs cc_timestamp cc_row_station cc_spine_stage cc_sync"

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set die_margin           4.32
set spine_width          30.0
set foot_height          40.0
set row_channel          4.0
set slice_halo           1.08
set pin_window           60.0
set pin_layers           "M5 M7"
set min_routing_layer    M2
set max_routing_layer    M7
set station_height       40.0
set stage_height         30.0

# Provisional slice outline, used only until the slice has a database.
set slice_width_plan     120.0
set slice_height_plan    175.0

# ------------------------------------------------------------------------------
# Power grid and taps
# ------------------------------------------------------------------------------

set tap_distance         25
set strap_pitch_m7       10.8
set strap_pitch_m8       25.0
set strap_pitch_m9       25.0
set bump_pitch           50.0
set supply_pin_layer     M6

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_density        0.72
set setup_margin         0
set hold_margin          10
set slack_goal           -53
