# ==============================================================================
# 7_eco.tcl
# cc_top slice clock balance and timing repair on the routed top
# ==============================================================================

# Round 1 balances the slice clock pins and repairs slew, setup and hold.
# Round 2 repairs only what the routing of round 1 left.
set round  $::env(ECO_ROUND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/$input.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
    -clock ${min_clock_layer}-${max_routing_layer}
source $::env(FLOW_DIR)/common/clock_balance.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The placement estimates put the slice clock pins 22 ps apart, and the
# routed clock nets 55 to 60 ps apart, so the last balance and the repairs
# run on the parasitics extracted from the routed input.
foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc

proc report_eco {step} {
    global reports round
    puts "$step"
    foreach {corner side} {ss max ss min ff min} {
        set scene [sta::find_scene $corner]
        puts [format "  %s %s slack %.1f ps, tns %.1f ps" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/7_eco_${round}_${step}_hold.rpt
}

proc slice_arrivals {corner} {
    global block slice_name
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_name} { continue }
        set pin [$inst getName]/core_clk
        dict set arrivals $pin [clock_latency [get_pins $pin] core_clk $corner]
    }
    return $arrivals
}

proc report_slices {step} {
    foreach corner {ss ff} {
        set arrivals [slice_arrivals $corner]
        set values [dict values $arrivals]
        puts [format "%s slice clock pins %s: %.1f to %.1f ps, spread %.1f ps" $step $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

report_eco before
report_slices before

# ------------------------------------------------------------------------------
# Connections before the edits
# ------------------------------------------------------------------------------

# A net keeps its wires only if its pins, their cells and their places are
# unchanged, so each routed net's pins are recorded first.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    dict set signatures [$net getName] [net_signature $net]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slice clock pins
# ------------------------------------------------------------------------------

# Each pin more than the tolerance before the latest one at SS gets a chain
# of delay buffers beside it, one buffer for each step of delay it lacks.
set added 0
if {$round == 1} {
    set arrivals [slice_arrivals ss]
    set goal [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {pin arrival} $arrivals {
        set count [expr {int(($goal - $arrival) / $eco_delay_step + 0.5)}]
        if {$goal - $arrival <= $slice_pin_tolerance || $count == 0} { continue }
        lassign [split $pin /] inst term
        set box [[[$block findInst $inst] findITerm $term] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $slice_delay_buffer -load_pins [get_pins $pin] -location $location \
                -buffer_name core_clk_eco_delay_[incr added]
        }
        puts [format "%s: %.1f ps before the latest pin, %d delay buffers" $pin [expr {$goal - $arrival}] $count]
    }
}

# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------

# Routing detours leave some slice outputs and row-station inputs over the
# slew limit, which placement estimates did not show.
# Sign-off read up to 15% more slew than this repair left on the row-3
# station nets after round 1, so round 2 repairs to a margin.
if {$round == 1} {
    repair_design -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $setup_margin -repair_tns $eco_setup_tns
} else {
    repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The repair stops with RSZ-0060 once it has used its buffer budget. The
# buffers placed up to then are kept, and the endpoints left are reported.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "hold repair stopped at its buffer budget: $message"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Cells that were placed before the edits and kept their master are locked,
# so that legalisation moves only the new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr new_cells }
}

# The fill goes back before routing, since the decaps carry M1 shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $signatures $name] || [$net getWire] eq "NULL"} { continue }
    if {[net_signature $net] ne [dict get $signatures $name]} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
puts "eco: $added slice delay buffers, $new_cells new cells, $changed routed nets unrouted"

global_route -end_incremental -congestion_report_file $reports/7_eco_${round}_congestion.rpt
detailed_route -output_drc $reports/7_eco_${round}_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1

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
report_eco after
report_slices after
