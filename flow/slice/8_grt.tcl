# ==============================================================================
# 8_grt.tcl
# cc_slice global routing on M2 to M6 and repair
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 7_cts

# Cells are mirrored again after the tree and its repairs, in database order
# (mirror.tcl).
source $::env(FLOW_DIR)/common/mirror.tcl
mirror_cells
set ::clock_tree_built 1
read_constraints
release_scan_case
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/8_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Long nets seen only now are repaired with the routes kept incremental.
global_route -start_incremental
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_iterations $repair_iterations
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
check_antennas -report_file $reports/8_antenna_global.rpt

save_stage 8_grt
