# ==============================================================================
# 6_report.tcl
# cc_top placed timing, area and layout figures
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/5_detail.odb
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set figures {}
foreach {corner side} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    dict set figures ${side}_slack_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    dict set figures ${side}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

set fields {slew capacitance fanout input_pin}
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 1 > $reports/6_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/6_setup_ss_end.rpt
foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 1 > $reports/6_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

# ------------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set logic_cells 0
set logic_area 0.0
set buffer_cells 0
set slvt_cells 0
set slvt_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    set name [$master getName]
    if {[string match BUF* $name] || [string match INV* $name]} { incr buffer_cells }
    if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
    if {[string match *_SL $name]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
}

# Standard cells only stand in the foot and the spine.
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set slice_y [expr {1e9}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set slice_y [expr {min($slice_y, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
set cell_region [expr {$die_x * $slice_y + $spine_width * ($die_y - $slice_y)}]

dict set figures top_cells        $logic_cells
dict set figures top_flops        $flops
dict set figures buffer_cells     $buffer_cells
dict set figures cell_area_um2    [format %.1f $logic_area]
dict set figures cell_region_um2  [format %.1f $cell_region]
dict set figures utilisation_pct  [format %.1f [expr {100.0 * $logic_area / $cell_region}]]
dict set figures slvt_cell_pct    [format %.1f [expr {100.0 * $slvt_cells / $logic_cells}]]
dict set figures slvt_area_pct    [format %.1f [expr {100.0 * $slvt_area / $logic_area}]]
dict set figures die_um           [format "%.2f x %.2f" $die_x $die_y]
dict set figures slice_odb        [file tail $::env(SLICE_ODB)]

report_design_area
dict for {key value} $figures { puts [format "%-18s %s" $key $value] }

set handle [open $reports/6_figures.json w]
puts $handle "\{"
set lines {}
dict for {key value} $figures {
    lappend lines [format {  "%s": "%s"} $key $value]
}
puts $handle [join $lines ",\n"]
puts $handle "\}"
close $handle
