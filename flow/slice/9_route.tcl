# ==============================================================================
# 9_route.tcl
# cc_slice detailed routing on M2 to M6
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 8_grt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/9_route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Second pass on nets left with a violation
# ------------------------------------------------------------------------------

# The router can end with a marker that its last iterations no longer reach.
# The nets named in the report lose their wires and are routed again from
# their guides, with every other wire in place.
set block [ord::get_db_block]
set handle [open $reports/9_route_drc.rpt]
set nets {}
foreach line [split [read $handle] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni $nets} { lappend nets $name }
    }
}
close $handle
set ripped 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr ripped
}
puts "second pass: $ripped nets ripped up"
if {$ripped > 0} {
    detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/9_route_drc_second.rpt -verbose 1
}
check_antennas -report_file $reports/9_antenna.rpt

save_stage 9_route
