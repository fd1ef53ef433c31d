# ==============================================================================
# check_targets_clock_slew.tcl
# Clock-network slew per corner and mode
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] check_targets_sta.tcl]

set level    [target_env TARGET_LEVEL]
set database [target_env TARGET_DB]
set sdc      [target_env TARGET_SDC]

target_open $level $database

# ------------------------------------------------------------------------------
# Clock slew limits set by the SDC
# ------------------------------------------------------------------------------

# set_max_transition is recorded as the SDC is read. A limit binds the clock
# network when it names the clock path, the clocks without -data_path, or the
# whole design.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags {}
    set values {}
    foreach word $args {
        if {[string match -* $word]} { lappend flags $word } else { lappend values $word }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        target_input_error "unparsed set_max_transition $args"
    }
    lassign $values limit objects
    set on_clocks [expr {[lsearch -glob $objects *_p_Clock] >= 0}]
    set on_design [expr {[lsearch -exact $objects [current_design]] >= 0}]
    if {"-clock_path" in $flags || ("-data_path" ni $flags && ($on_clocks || $on_design))} {
        lappend ::clock_limits $limit
        puts "SDC clock slew limit: $limit ps [join $flags]"
    }
    sdc_set_max_transition {*}$args
}

# ------------------------------------------------------------------------------
# Worst slew on the clock network
# ------------------------------------------------------------------------------

proc worst_slew {pins corner} {
    set scene [sta::find_scene $corner]
    set worst 0.0
    set where ""
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scene max 0 3]
                if {![string is double -strict $slew]} {
                    target_input_error "no slew at [get_full_name $pin] in $corner: $slew"
                }
                if {$slew > $worst} {
                    set worst $slew
                    set where [get_full_name $pin]
                }
            }
        }
    }
    return [list $worst $where]
}

set worst 0.0
foreach mode {func shift} {
    set clock_limits {}
    target_read_mode $mode $sdc
    if {$mode eq "func"} { target_parasitics $level }
    set pins [target_clock_pins]
    target_require_tree $pins
    foreach corner {ss ff} {
        lassign [worst_slew $pins $corner] slew pin
        puts [format "%-5s %-2s worst clock slew %7.1f ps at %s" $mode $corner $slew $pin]
        set worst [expr {max($worst, $slew)}]
        foreach limit [lsort -unique $clock_limits] {
            if {$slew > $limit} {
                target_fail [format "%s %s: clock slew %.1f ps at %s is above the SDC limit of %s ps" \
                    $mode $corner $slew $pin $limit]
            }
        }
    }
}

if {[llength $clock_limits] == 0} {
    puts "no clock slew limit in $sdc: worst clock slew reported only"
}
target_finish check_targets_clock_slew.tcl [list ${level}_clock_slew_ps [format %.1f $worst]]
