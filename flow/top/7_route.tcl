# ==============================================================================
# 7_route.tcl
# cc_top detailed routing and extraction
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/7_grt.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
    -clock ${min_clock_layer}-${max_routing_layer}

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
# Routed database and parasitics
# ------------------------------------------------------------------------------

# Written before the extraction, which drops the router's patches. The ECO
# stage reads the parasitics.
global_connect
write_db $build/7_route.odb
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build/7_route.spef
