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
# Pin registers
# ------------------------------------------------------------------------------

# An input with a tight budget may load only a few registers, since its budget
# leaves no time for a fan-out tree behind the pin. In run top_route_6
# upd0_ready fanned out into the whole egress merge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_x {port} {
    lassign [[[ord::get_db_block] findBTerm [get_full_name $port]] getFirstPinLocation] found x y
    if {!$found} { error "port [get_full_name $port] is not placed" }
    return $x
}

proc port_registers {port} {
    if {[get_property $port direction] eq "input"} {
        return [get_fanout -from $port -endpoints_only -flat -only_cells]
    }
    # Input ports that reach an output, such as core_rst_n, come back unnamed
    return [lmap cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
        if {[get_full_name $cell] eq ""} { continue } else { set cell }
    }]
}

foreach port [pin_ports $pin_inputs] {
    set count [llength [port_registers $port]]
    if {$count > $pin_register_limit} {
        error "[get_full_name $port] loads $count registers, more than $pin_register_limit"
    }
}

# The ingress and timestamp pin registers are held beside their pins, in a
# band at the foot, while the rest of the top is placed around them. Each
# register goes to the mean of its pins, in one of pin_register_rows rows
# taken in turn from west to east, and stage 5 legalises them. The egress
# output buffers are left free: held at the foot, they put the merge's
# accept-to-entry path (-83 ps at global route) up the spine and back, while
# the 586.7 ps that the update pins leave inside the top covers the wire to
# wherever the placer puts them.
set pin_registers {}
foreach port [pin_ports $pin_anchor_ports] {
    foreach cell [port_registers $port] {
        dict lappend pin_registers [sta::sta_to_db_inst $cell] [pin_x $port]
    }
}
set ranked {}
dict for {inst xs} $pin_registers {
    lappend ranked [list $inst [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
set row_pitch [expr {round($row_height * $dbu)}]
set band_bottom [expr {round($pin_register_band * $dbu)}]
set index 0
foreach record [lsort -real -index 1 $ranked] {
    lassign $record inst x
    set y [expr {$band_bottom + ($index % $pin_register_rows) * 2 * $row_pitch}]
    $inst setLocation [expr {round($x)}] $y
    $inst setPlacementStatus FIRM
    incr index
}
puts "pin registers: $index held at the foot"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The timing-driven mode is left off. Its resizer pass stops with RSZ-2008
# (wire step options empty) on the net from the scan_in[0] buffer, whose only
# load is a slice scan_in pin without capacitance, and holding those nets with
# set_dont_touch does not avoid it. Timing is repaired in the next stage.
global_placement -density $place_density
foreach record $ranked { [lindex $record 0] setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Row stations beside their rows
# ------------------------------------------------------------------------------

# The placer pulls row 3's station towards the foot, since most of its nets
# run down the spine. Each station is moved as a block so that its centre
# lies level with the middle of its row; legalisation follows in stage 5.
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
