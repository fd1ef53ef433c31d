# ==============================================================================
# 7_grt.tcl
# cc_top fill and global routing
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
global_route -congestion_iterations $grt_iterations \
    -congestion_report_file $reports/7_congestion.rpt -verbose
report_wire_length -global_route -summary

# ------------------------------------------------------------------------------
# Timing on global-route parasitics
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the parasitics come first. Read on
# wires without parasitics, the SDC picked u_egress/out_count[3], 69 ps after
# the mean at SS and 61 ps at FF, and the ingress pins read 84 ps short of
# setup at SS (run top_grt_1).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/7_grt_hold.rpt

write_db $build/7_grt.odb
