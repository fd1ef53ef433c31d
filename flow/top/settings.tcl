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
set thread_count         8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set abc_delay_target     850
set scan_flop_prefix     SDFH
set scan_enable_port     scan_en
set scan_buffer_cell     BUFx4_ASAP7_75t_L
set keep_modules         "cc_ingress cc_egress cc_counters cc_ahb_regs cc_timestamp cc_row_station cc_spine_stage cc_sync"

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set die_margin           4.32
set spine_width          60.0
set foot_height          40.0
set row_channel          4.0
set slice_halo           1.08
set pin_window           120.0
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
set strap_pitch_m5       5.4
set strap_pitch_m7       10.8
set strap_pitch_m8       25.0
# M8 and M9 straps at the kit's widest M8 wire. At 1.6 um the VDD drop was
# 2.03% at u_slice4 (top_route_3); the same layout with its M8 and M9 straps
# widened to 2.0 um gave 1.29% VDD and 1.32% VSS in sign-off's ir check.
set strap_width_top      2.0
set strap_pitch_m9       25.0
set bump_pitch           50.0
set bump_pad             16.0
set supply_pin_layer     M6

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_density        0.72
# Registers on the budgeted core_clk pins, held at the foot during placement
set pin_inputs           "ack0_valid ack0_desc ack1_valid ack1_desc ts_now upd0_ready upd1_ready"
set pin_register_limit   8
set pin_anchor_ports     "ack0_valid ack0_desc ack1_valid ack1_desc ts_now ack0_ready ack1_ready"
set pin_outputs          "ack0_ready ack1_ready upd0_valid upd0_data upd1_valid upd1_data"
# The band starts 10.8 um above the die edge, clear of the input and hold
# buffers behind the pins, and spans 16 rows two pitches apart.
set pin_register_band    10.8
set pin_register_rows    16
set max_wire_length      200
# Slew and capacitance margins of repair_design at placement, in percent. The
# extracted slews of the long spine nets read up to 15% above the placement
# estimates, and one slice output into the row 3 station reached 0.361 ns
# against 0.32 ns at sign-off (run top_route_6).
set slew_margin          20
# Fan-out limit of repair_design at placement (stage 5), so that wide nets
# are split into trees rather than chains (run top_route_18).
set repair_max_fanout    48
set cap_margin           20
# Setup repair before routing aims above zero, since the tree, global routing
# and detailed routing each took slack away (run top_route_6: -1 ps at
# placement, -60 ps after the tree, -73 ps at global route, -110 ps routed).
set setup_margin         40
set hold_margin          10
# Extra hold margin in ps, on top of hold_margin, at the slice clock pins
# (slice_hold_extra) and at the registers behind the budgeted inputs
# (input_hold_extra), set as hold uncertainty on their clock pins for the
# length of each hold repair, with the SDC's setup uncertainty kept there
# (hold_extra_set in load.tcl). Flat timing read hold into the slices 12.5
# ps worse than the top on the slice's views (run top_route_13), and the
# routed top ended 2 ps under the repair's margin at those pins.
set input_hold_extra     0
set slice_hold_extra     10
# The kit's delay cells, barred with the weak *xp* cells by the platform's
# dont-use list, are freed for hold repair alone.
set hold_delay_cells     "HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L"
set slack_goal           -53

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_buffers          "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
set cts_root_buffer      BUFx12_ASAP7_75t_L
# The tree builder assigns sink clusters to the branches of its H-tree with a
# capacity, and the dense foot overflowed into branches up to 400 um away:
# 400 registers arrived more than 60 ps after the mean, the ingress pin
# registers up to 240 ps (run top_grt_4). Run alone on that placement, a ratio
# of 0.3 left 150 such registers and a latest arrival 64 ps after the mean;
# 1.0 left 388, 0.15 and 0.5 were worse on the placement of run top_grt_5.
set cts_unbalance_ratio  0.3
set clock_wire_layer     M5
set min_clock_layer      M4
set cts_displacement     150
set slice_tree_cap_limit 50
set slice_clock_buffer   BUFx24_ASAP7_75t_L
set gate_delay_buffer    BUFx4_ASAP7_75t_L
set gate_delay_rounds    4
set gate_delay_tolerance 15
set tree_delay_rounds    6
set slice_delay_buffer   BUFx4_ASAP7_75t_L
# The slice clock pins are balanced at both corners of the flow at once
# (balance_block_pins in block_pins.tcl), each behind a buffer of its own,
# for at most slice_delay_rounds measured changes, with 0 to
# slice_delay_limit further buffers a pin. The prediction starts from the
# delay of one further buffer at each corner (slice_delay_steps, as measured
# on the tree of the top: 24 to 26 ps at SS, 14 to 15 ps at FF), which each
# change measures again. The tolerance ends the balance early; a buffer adds
# about 1.7 times as much delay at SS as at FF, while the pins' own
# differences have other ratios, so the balance usually ends on its best
# state above it. A move must be predicted to beat the best state's worst
# spread by slice_delay_gain, since a measured buffer delay holds to about a
# picosecond and, in the ECO rounds, the moved pins are timed without wire.
set slice_delay_rounds   8
set slice_delay_gain     1.0
set slice_pin_tolerance  10
set slice_corners        {ss ff}
set slice_delay_steps    {ss 24 ff 14}
set slice_delay_limit    8
# Section 10.1 of the specification holds the slice clock arrivals within
# 30 ps of each other at every corner. The stages that set them fail above
# slice_spread_limit on the flow's parasitics, 5 ps under the limit, for the
# difference from sign-off's extraction, which checks the 30 ps.
set slice_spread_limit   25
set hold_buffer_percent  50

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

set grt_adjustment       0.20
set grt_iterations       20
set drt_end_iteration    64
set fill_cells           "DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL"

# ------------------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------------------

set eco_delay_step       20
set eco_hold_margin      10
set eco_buffer_percent   10
set eco_setup_tns        100
set eco_setup_margin     0
# Round 3's setup margin, for its setup repair and for the setup slack that
# its hold repair keeps. In run top_route_15 round 3 repaired setup to 0.0 ps
# on the extracted round-2 result, and after its hold buffers and the routing
# of the changed nets the flow read -1.2 ps and sign-off -0.73 ps at SS, on
# four input-pin registers of u_ingress.
set eco_final_setup_margin 5
# Hold slack above eco_hold_margin that an endpoint must keep for round 3 to
# take a hold buffer off its path (a BUFx2 reads about 10 ps at FF)
set eco_unbuffer_hold    15
set eco_slew_margin      20
# The kit's Liberty limit on signal slew, which sign-off applies at SS
set eco_max_slew         320
# Margin below that limit, on extracted parasitics, past which a driver is
# upsized against later routing detours
set eco_slew_upsize      40
# Sign-off limits clock-pin slew to 60 ps at TT. The ECO holds register clock
# pins to that figure at SS, where slews are higher.
set eco_clock_slew       60
set eco_clock_buffer     BUFx8_ASAP7_75t_L
set eco_clock_group      30
# Clock delay ahead of registers that miss setup: the slack kept on their own
# paths out, and the latest arrival allowed past the mean register arrival
# (sign-off's port skew limit is 5% of the period, 53.3 ps).
set eco_skew_margin      10
set eco_port_skew        40
set eco_skew_steps       5
# The last round's delay cell for hold endpoints left inside the margin, and
# the setup slack in ps that such an endpoint must keep
set eco_mend_cell        HB2xp67_ASAP7_75t_L
set eco_mend_setup       40
