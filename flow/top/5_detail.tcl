# ==============================================================================
# 5_detail.tcl
# cc_top timing repair and detailed placement
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/4_place.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
release_scan_case
estimate_parasitics -placement
report_worst_slack -max

proc report_stage {stage} {
    global reports
    estimate_parasitics -placement
    puts "after $stage"
    report_worst_slack -max
    report_tns -max
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/5_${stage}_end.rpt
    report_checks -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout input_pin} -digits 1 > $reports/5_${stage}_paths.rpt
}

# Repair buffers can land over the slices or in the blocked channels, and
# reach the nearest free row only with a wide displacement.
set displacement {150 150}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# The slice scan_in pins have no slew limit in the slice's view, so a scan
# port that drives a north slice straight up the spine is buffered only by
# the wire length limit.
#
# A fan-out limit makes repair_design split wide nets into a tree. Without
# one, its slew repair walked each row station's stream select (160 mux
# selects per slice) as a chain of up to 18 buffers, about 300 ps, and the
# path from the ingress through that chain was the worst of every run
# (run top_route_18: -39.8 ps after setup repair at placement, -25.2 ps
# final). With a limit of 48 the chain is 4 buffers and the same placement
# met +39.6 ps after setup repair. The limit is set for this session only;
# the SDC has none.
set_max_fanout $repair_max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $displacement
report_stage repair_design

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement -max_displacement $displacement
report_stage setup

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold is repaired at both corners, and the FF corner binds.
repair_hold -hold_margin $hold_margin
detailed_placement -max_displacement $displacement
check_placement -verbose
report_stage hold
report_worst_slack -min

write_db $build/5_detail.odb
