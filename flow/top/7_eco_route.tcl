# ==============================================================================
# 7_eco_route.tcl
# cc_top ECO detailed routing, extraction and results
# ==============================================================================

# Sourced at the end of 7_eco.tcl. With ECO_RETRY_PIN set it runs on its own,
# on the database that a session stopped on DRT-1231 wrote before routing.
if {[info exists ::env(ECO_RETRY_PIN)]} {
    set round  $::env(ECO_ROUND)
    set output $::env(ECO_OUTPUT)

    source $::env(FLOW_DIR)/top/load.tcl
    source $::env(FLOW_DIR)/top/eco_settings.tcl
    read_physical_views
    load_stage $build/${output}_unrouted.odb
    set_dont_use $top_dont_use
    set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
        -clock ${min_clock_layer}-${max_routing_layer}
    source $::env(FLOW_DIR)/common/clock_balance.tcl
    source $::env(FLOW_DIR)/common/block_pins.tcl
    source $::env(FLOW_DIR)/top/eco_report.tcl
    set ::clock_tree_built 1
    read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc

    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
}

# ------------------------------------------------------------------------------
# Wires around a pin without access point
# ------------------------------------------------------------------------------

# The named pin's net and every net on a cell within eco_retry_radius of its
# cell lose their wires, and the router lays them again in a new session. A
# second detailed_route in the session that stopped ended with 27 and 893
# markers, so the retry never runs in that session.
if {[info exists ::env(ECO_RETRY_PIN)]} {
    set pin $::env(ECO_RETRY_PIN)
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: pin $pin is not connected" }

    set margin [expr {round($eco_retry_radius * $dbu)}]
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $margin}]
    set y_low  [expr {[$box yMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    set nets [dict create [[$iterm getNet] getName] [$iterm getNet]]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} { continue }
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high
            || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} { continue }
        foreach other_iterm [$other getITerms] {
            set net [$other_iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
            dict set nets [$net getName] $net
        }
    }
    set cleared 0
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} { continue }
        if {[llength [$net getGuides]] == 0} { error "eco: net $name has wires but no global-route guide" }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {$cleared == 0} { error "eco: no wire left to destroy around $pin" }
    puts "eco: retry around $pin, wires of $cleared nets within $eco_retry_radius um destroyed"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The scan-enable nets are routed again as well. The SE pins of the scan
# flops carry an M2 strap, which a kept wire can touch away from every access
# point of the new session, and two routes of the changed nets stopped so on
# DRT-1231 (u_ingress/pin_desc[211], u_egress/g_queue[7].g_entry[3].data[80]).
# The nets are constant in functional mode, in which the repair times hold.
proc scan_enable_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Every round keeps every other wire, so that routing leaves the timing that
# its repairs saw. Rounds 1 and 2 routed the whole top again until run
# top_route_11; a route of round 1's changed nets alone (trial incr1, on the
# routed top of top_route_8 with 4 threads) reached 0 markers in 7 passes and
# 16 minutes.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    if {[llength [$net getGuides]] == 0} {
        error "eco: net [$net getName] has wires but no global-route guide"
    }
    if {![scan_enable_net $net]} { continue }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "eco: wires of $destroyed routed scan-enable nets destroyed, guides kept"

# The database before routing is what a retry starts from.
write_db $build/${output}_unrouted.odb

if {[catch {detailed_route -output_drc $reports/7_eco_${round}_drc.rpt -droute_end_iter $drt_end_iteration \
                 -verbose 1} message]} {
    puts "eco: detailed routing stopped ($message), $build/${output}_unrouted.odb kept for a retry"
    exit 1
}
set markers [detailed_route_num_drvs]
puts "eco: detailed routing ended with $markers markers"
if {$markers > 0} {
    write_db $build/${output}_markers.odb
    error "eco: $markers routing markers left, database written to ${output}_markers.odb"
}
file delete $build/${output}_unrouted.odb

# Written before the extraction, which drops the router's patches.
write_db $build/$output.odb
write_def $build/$output.def
write_verilog $build/$output.v

# ------------------------------------------------------------------------------
# Result on extracted parasitics
# ------------------------------------------------------------------------------

set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build/$output.spef
foreach corner $corners {
    read_spef -corner $corner $build/$output.spef
}
if {![info exists port_clock_pins]} { set port_clock_pins [port_registers] }
report_eco after
report_slices after
report_ports after

# The last round and the rail-end stage leave the slice clock pins as the
# final top has them, so either fails with the pins over the limit.
if {$round in {3 rails}} {
    check_block_pins core_clk $slice_corners [dict keys [slice_arrivals ss]] $slice_spread_limit "eco $round"
}
