# ==============================================================================
# report.tcl
# cc_slice timing, area and cell summary
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc worst_slack {scene side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} { return "none" }
    return [format %.1f [get_property $path slack]]
}

set setup_ss [worst_slack ss max]
set hold_ss  [worst_slack ss min]
set hold_ff  [worst_slack ff min]
set tns_ss   [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/${report_tag}_setup_ss.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $reports/${report_tag}_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/${report_tag}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_tag}_electrical.rpt

# ------------------------------------------------------------------------------
# Worst paths by logic depth
# ------------------------------------------------------------------------------

# One line per endpoint: slack, logic levels, start, end and the cells on the
# path, for the RTL owners.
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set handle [open $reports/${report_tag}_worst_paths.rpt w]
puts $handle [format "%-9s %-6s %-46s %s" slack levels startpoint endpoint]
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    set levels [expr {[llength $cells] - 1}]
    puts $handle [format "%-9.1f %-6d %-46s %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $handle "          [join [lrange $cells 1 end] { }]"
}
close $handle

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Cells count toward the unit in the first part of their name. Glue logic of
# cc_slice itself counts as "top", cells added by the flow as "flow".
set units     [dict create]
set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
set cells     0
set slvt      0
set flops     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}]; continue }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} { continue }
    set name [$inst getName]
    if {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } elseif {[regexp {^_\d+_$} $name]} {
        set unit top
    } else {
        set unit flow
    }
    dict incr units $unit
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilisation [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {double($slvt) / $cells}]

set handle [open $reports/${report_tag}_cells.rpt w]
puts $handle [format "%-16s %8s" unit cells]
foreach unit [lsort [dict keys $units]] { puts $handle [format "%-16s %8d" $unit [dict get $units $unit]] }
puts $handle [format "%-16s %8d" total $cells]
close $handle

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [list \
    run             $::env(RUN) \
    setup_ss_ps     $setup_ss \
    tns_ss_ps       $tns_ss \
    hold_ss_ps      $hold_ss \
    hold_ff_ps      $hold_ff \
    core_um         [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
    cell_area_um2   [format %.1f $cell_area] \
    tap_area_um2    [format %.1f $tap_area] \
    macro_area_um2  [format %.1f $macro_area] \
    utilisation     [format %.3f $utilisation] \
    cells           $cells \
    flops           $flops \
    slvt_share      [format %.3f $slvt_share] \
]
set handle [open $reports/${report_tag}_summary.rpt w]
foreach {key value} $summary { puts $handle [format "%-16s %s" $key $value] }
close $handle
foreach {key value} $summary { puts [format "%-16s %s" $key $value] }

if {$slvt_share > $slvt_share_limit} {
    puts "SLVT share [format %.3f $slvt_share] is above the limit of $slvt_share_limit"
}
