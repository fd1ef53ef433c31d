# ==============================================================================
# 4_global_place.tcl
# cc_slice timing- and routability-driven global placement
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 3_pdn
read_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Synthesis buffers are taken out so that the placer and the resizer decide
# where buffering is needed.
remove_buffers

global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left 1 -pad_right 1

# Buffers added by the resizer need their supply pins joined.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

save_stage 4_global_place
