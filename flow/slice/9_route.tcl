# ==============================================================================
# 9_route.tcl
# cc_slice detailed routing on M2 to M6
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 8_grt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/9_route_drc.rpt -verbose 1
check_antennas -report_file $reports/9_antenna.rpt

save_stage 9_route
