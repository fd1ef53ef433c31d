# ==============================================================================
# 4_global_place.tcl
# cc_slice port buffers, global placement and scan chains
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 3_pdn
read_constraints
release_scan_case

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Synthesis buffers are taken out so that the placer and the resizer decide
# where buffering is needed. Every switching port keeps a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/slice/scan_chains.tcl

# Constant inputs that the scan stitching left on the shared tie cells get a
# tie cell each, so that no tie net runs across the slice.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# Buffers added by the resizer and the chains need their supply pins joined.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

save_stage 4_global_place
