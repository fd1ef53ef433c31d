# ==============================================================================
# 4_place.tcl
# cc_top port buffers, global placement and scan chains
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/3_pdn.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
release_scan_case

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Synthesis buffers are removed, and repair_design buffers the nets again on
# placed wires.
remove_buffers
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The timing-driven mode is left off. Its resizer pass stops with RSZ-2008
# (wire step options empty) on the net from the scan_in[0] buffer, whose only
# load is a slice scan_in pin without capacitance, and holding those nets with
# set_dont_touch does not avoid it. Timing is repaired in the next stage.
global_placement -density $place_density

# ------------------------------------------------------------------------------
# Row stations beside their rows
# ------------------------------------------------------------------------------

# The placer pulls row 3's station towards the foot, since most of its nets
# run down the spine. Each station is moved as a block so that its centre
# lies level with the middle of its row; legalisation follows in stage 5.
set block [ord::get_db_block]
for {set row 0} {$row < 4} {incr row} {
    set box [[$block findInst u_slice[expr {2 * $row}]] getBBox]
    set target [expr {([$box yMin] + [$box yMax]) / 2}]
    set prefix "g_row\[$row\].u_station/"
    set members {}
    set total 0
    foreach inst [$block getInsts] {
        # Database names keep the netlist's escapes
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            lappend members $inst
            set total [expr {$total + [lindex [$inst getLocation] 1]}]
        }
    }
    if {[llength $members] == 0} {
        error "row $row: no station cell found"
    }
    set shift [expr {$target - $total / [llength $members]}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $shift}]
    }
    puts "row $row station: [llength $members] cells moved by [expr {$shift / 1000.0}] um"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/scan_chains.tcl

# The tie cell that stitching leaves on the reset synchronisers and constant
# inputs drove 21 loads across the foot at 0.9 ns of slew. Each load gets a
# tie cell of its own.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/4_place_end.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout input_pin} -digits 1 > $reports/4_place_paths.rpt

write_db $build/4_place.odb
