# ==============================================================================
# 4_place.tcl
# cc_top port buffers and global placement
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/3_pdn.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/4_place_end.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout input_pin} -digits 1 > $reports/4_place_paths.rpt

write_db $build/4_place.odb
