# ==============================================================================
# 6_report.tcl
# cc_slice placed timing, area and cell report
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 5_detail_place
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set report_tag 6
source $::env(FLOW_DIR)/slice/report.tcl
write_def $build/5_detail_place.def

