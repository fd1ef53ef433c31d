# ==============================================================================
# 8_report.tcl
# cc_top routed timing, routing and area figures
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
read_db $build/final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner reads one SPEF.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

# The port budgets follow the built tree, so the SDC is read once the
# parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set figures {}
foreach {corner side} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    dict set figures ${side}_slack_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    dict set figures ${side}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Section 10.1 of the specification: the slice clock arrivals within 30 ps
# of each other at every corner. The stage fails above the flow's own limit
# (settings.tcl) at SS, TT or FF.
source $::env(FLOW_DIR)/common/clock_balance.tcl
source $::env(FLOW_DIR)/common/block_pins.tcl
set slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} { lappend slice_pins [$inst getName]/core_clk }
}
dict for {corner spread} [block_pin_spreads [block_pin_arrivals core_clk $corners $slice_pins]] {
    dict set figures slice_clock_spread_${corner}_ps [format %.1f $spread]
}
check_block_pins core_clk $corners $slice_pins $slice_spread_limit report

set fields {slew capacitance fanout input_pin}
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 1 > $reports/8_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/8_setup_ss_end.rpt
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 1 > $reports/8_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt
report_clock_skew -digits 1 > $reports/8_clock_skew.rpt
report_clock_latency -digits 1 > $reports/8_clock_latency.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router's final markers are in its report, one 'violation type' line
# each. An empty report means a clean route.
set drc_report $reports/7_route_drc.rpt
if {![file exists $drc_report]} {
    error "no router report $drc_report"
}
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
dict set figures router_violations $markers

# The overflow is the last column of the Total row in the global router's
# final congestion report, and the wire length the detailed router's last
# total.
proc read_log {path} {
    if {![file exists $path]} { error "no log $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
set grt_log $build/logs/7_grt.log
set log [read_log $grt_log]
set start [string last "Final congestion report" $log]
if {$start < 0 || ![regexp -line -start $start {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
    error "$grt_log: no final congestion report"
}
dict set figures grt_overflow $overflow

set route_log $build/logs/7_route.log
if {![regexp {.*Total wire length = ([0-9.]+) um} [read_log $route_log] -> wire_length]} {
    error "$route_log: no detailed-route wire length"
}
dict set figures wire_length_um $wire_length

# ------------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set logic_cells 0
set logic_area 0.0
set buffer_cells 0
set clock_cells 0
set fill_cells 0
set slvt_cells 0
set slvt_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} { continue }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        incr fill_cells
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match BUF* $name] || [string match INV* $name]} { incr buffer_cells }
    if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} { incr clock_cells }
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
dict set figures clock_tree_cells $clock_cells
dict set figures fill_cells       $fill_cells
dict set figures cell_area_um2    [format %.1f $logic_area]
dict set figures cell_region_um2  [format %.1f $cell_region]
dict set figures utilisation_pct  [format %.1f [expr {100.0 * $logic_area / $cell_region}]]
dict set figures slvt_cell_pct    [format %.1f [expr {100.0 * $slvt_cells / $logic_cells}]]
dict set figures slvt_area_pct    [format %.1f [expr {100.0 * $slvt_area / $logic_area}]]
dict set figures die_um           [format "%.2f x %.2f" $die_x $die_y]
# The slice database is the one the views were written from, as their log
# names it.
set view_log $views/views_ss.log
if {![file exists $view_log]} {
    error "no view log $view_log"
}
set handle [open $view_log]
set found [regexp -line {^slice database: (\S+)} [read $handle] -> slice_odb]
close $handle
if {!$found} {
    error "$view_log: no slice database named"
}
dict set figures slice_views      $views
dict set figures slice_odb        $slice_odb

report_design_area
dict for {key value} $figures { puts [format "%-22s %s" $key $value] }

set handle [open $reports/8_figures.json w]
puts $handle "\{"
set lines {}
dict for {key value} $figures {
    lappend lines [format {  "%s": "%s"} $key $value]
}
puts $handle [join $lines ",\n"]
puts $handle "\}"
close $handle
