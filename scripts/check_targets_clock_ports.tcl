# ==============================================================================
# check_targets_clock_ports.tcl
# core_clk insertion and spread at the eight slices
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] check_targets_sta.tcl]

set database [target_env TARGET_DB]
set sdc      [target_env TARGET_SDC]
set views    [target_env SLICE_VIEWS]

# ------------------------------------------------------------------------------
# Slice insertion from its views
# ------------------------------------------------------------------------------

# Returns the body of the first group "KEYWORD(NAME) { ... }" found in text,
# or of every such group when all is set.
proc liberty_groups {text keyword name {all 0}} {
    set pattern [format {%s\s*\(\s*"?%s"?\s*\)\s*\{} $keyword $name]
    set bodies {}
    set start 0
    while {[regexp -indices -start $start $pattern $text match]} {
        set depth 1
        set index [expr {[lindex $match 1] + 1}]
        set first $index
        while {$depth > 0 && $index < [string length $text]} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
            }
            incr index
        }
        if {$depth > 0} { target_input_error "unbalanced $keyword group in a slice view" }
        lappend bodies [string range $text $first [expr {$index - 2}]]
        if {!$all} { break }
        set start $index
    }
    return $bodies
}

# The timing model states the slice's own clock insertion as min and max
# clock_tree_path arcs on core_clk.
proc slice_insertion {path} {
    target_require_file $path "slice view"
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} { target_input_error "$path is not in ps" }
    set pin [lindex [liberty_groups $text pin core_clk] 0]
    if {$pin eq ""} { target_input_error "$path has no core_clk pin" }
    set insertion {}
    foreach timing [liberty_groups $pin timing "" 1] {
        if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $timing -> side]} { continue }
        if {![regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $timing -> values]} {
            target_input_error "$path: ${side}_clock_tree_path on core_clk has no cell_rise values"
        }
        set numbers [split [string map {" " ""} $values] ,]
        dict set insertion $side [tcl::mathfunc::$side {*}$numbers]
    }
    foreach side {min max} {
        if {![dict exists $insertion $side]} { target_input_error "$path has no ${side}_clock_tree_path on core_clk" }
    }
    return $insertion
}

set insertion {}
foreach corner [target_corners cc_top] {
    dict set insertion $corner [slice_insertion $views/cc_slice_$corner.lib]
    puts [format "slice view %s: insertion %.1f to %.1f ps" $corner \
        [dict get $insertion $corner min] [dict get $insertion $corner max]]
}

# ------------------------------------------------------------------------------
# Top session, func mode
# ------------------------------------------------------------------------------

target_open cc_top $database
target_read_mode func $sdc
target_parasitics cc_top
target_require_tree [target_clock_pins]

set slices {}
foreach cell [get_cells * -filter "ref_name == $slice_name"] { lappend slices [get_full_name $cell] }
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
    target_input_error "[llength $slices] instances of $slice_name, expected $slice_count"
}

# ------------------------------------------------------------------------------
# Arrival at each slice clock pin
# ------------------------------------------------------------------------------

# report_arrival gives "(core_clk ^) r EARLY:LATE f ..." for the rising clock.
proc pin_arrival {pin corner} {
    sta::redirect_string_begin
    sta::report_arrival -scene $corner -digits 3 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp -line {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        target_input_error "no rising core_clk arrival at $pin in $corner: [string trim $text]"
    }
    return [list $early $late]
}

set figures {}
set worst_spread 0.0
set worst_insertion 0.0
foreach corner [target_corners cc_top] {
    set low  1e30
    set high -1e30
    puts [format "%-10s %-4s %10s %10s %12s" instance corner "pin (ps)" "slice (ps)" "total (ps)"]
    foreach inst $slices {
        lassign [pin_arrival $inst/core_clk $corner] early late
        set total [expr {$late + [dict get $insertion $corner max]}]
        set low  [expr {min($low, $total)}]
        set high [expr {max($high, $total)}]
        puts [format "%-10s %-4s %10.1f %10.1f %12.1f" $inst $corner $late [dict get $insertion $corner max] $total]
    }
    set spread [expr {$high - $low}]
    puts [format "%s: spread %.1f ps, worst insertion %.1f ps" $corner $spread $high]
    set worst_spread    [expr {max($worst_spread, $spread)}]
    set worst_insertion [expr {max($worst_insertion, $high)}]
}

# The spread across the eight slices is held to the specification's 30 ps.
# Insertion has no limit and is reported only.
set spread_limit 30.0
if {$worst_spread > $spread_limit} {
    target_fail [format "slice clock spread %.1f ps is above %.1f ps" $worst_spread $spread_limit]
}
target_finish check_targets_clock_ports.tcl [list \
    cc_top_slice_clock_spread_ps    [format %.1f $worst_spread] \
    cc_top_slice_clock_insertion_ps [format %.1f $worst_insertion]]
