# ==============================================================================
# 5_detail_place.tcl
# cc_slice electrical repair, setup repair and legalisation
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 4_global_place
read_constraints
release_scan_case

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# A full timing update between the case release and the first repair keeps
# repair_design from stalling.
report_worst_slack -max

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Repair buffers stay LVT. SLVT is opened only to the setup repair below, which
# keeps the SLVT share to the paths that need it.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement
# The effort is bounded: a path far beyond reach goes back to the RTL rather
# than into hours of buffering.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_iterations $repair_iterations
report_worst_slack -max
report_tns -max

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Buffers added by the resizer need their supply pins joined.
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

save_stage 5_detail_place
