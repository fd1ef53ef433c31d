# ==============================================================================
# 7_route.tcl
# cc_top fill, global and detailed routing, final views
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/6_cts.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
    -clock ${min_clock_layer}-${max_routing_layer}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap and filler cells of both thresholds go in before routing, since a
# filler must match the implant of its neighbours. The decaps carry M1
# shapes, and added after routing they can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $grt_adjustment
# Overflow left in the spine after 20 rounds goes to the detailed router,
# since each further round took over a minute and did not clear it.
global_route -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $reports/7_congestion.rpt -verbose
report_wire_length -global_route -summary

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $drt_end_iteration \
    -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules and no diode cell, so the check stands alone.
set antenna_nets [check_antennas -report_file $reports/7_antenna.rpt]
puts "antenna violations: $antenna_nets nets"
if {$antenna_nets > 0} {
    error "$antenna_nets nets violate antenna rules"
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
    error "$unrouted nets without a routed wire"
}
report_wire_length -detailed_route -summary

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
