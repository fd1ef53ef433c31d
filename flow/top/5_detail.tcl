# ==============================================================================
# 5_detail.tcl
# cc_top timing repair and detailed placement
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/4_place.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
puts "after setup repair"
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold is repaired at both corners, and the FF corner binds.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after hold repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build/5_detail.odb
