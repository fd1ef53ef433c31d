# ==============================================================================
# check_targets_sta.tcl
# Timing session and verdict for the clock target checks
# ==============================================================================

set target_failures {}
set target_threads  2

# The flow files pin their own thread count, which is capped here.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count [expr {min($count, $::target_threads)}]
}

proc target_fail {message} {
    lappend ::target_failures $message
}

# A missing or unreadable input ends the run with exit code 2.
proc target_input_error {message} {
    puts "FAIL input: $message"
    exit 2
}

proc target_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { target_input_error "$name is not set" }
    return $::env($name)
}

proc target_require_file {path what} {
    if {![file isfile $path]} { target_input_error "missing $what $path" }
}

proc target_finish {script figures} {
    foreach failure $::target_failures { puts "FAIL $failure" }
    foreach {name value} $figures { puts "FIGURE $name $value" }
    if {[llength $::target_failures] > 0} {
        puts "$script: failed"
        exit 1
    }
    puts "$script: passed"
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# The level's own flow files give the libraries and corners: open.tcl for the
# slice, load.tcl (with the slice views) for the top.
proc target_open {level database} {
    target_require_file $database database
    set flow [target_env FLOW_DIR]
    target_env BUILD_DIR
    switch -- $level {
        cc_slice { uplevel #0 [list source $flow/common/open.tcl] }
        cc_top {
            set views [target_env SLICE_VIEWS]
            foreach corner {ss tt ff} { target_require_file $views/cc_slice_$corner.lib "slice view" }
            # The top reads the typical corner too (load.tcl).
            set ::env(TOP_CORNERS) "ss tt ff"
            uplevel #0 [list source $flow/top/load.tcl]
        }
        default { target_input_error "level $level is neither cc_slice nor cc_top" }
    }
    set_thread_count $::target_threads
    read_db $database
    set design [[ord::get_db_block] getName]
    if {$design ne $level} { target_input_error "$database holds $design, expected $level" }
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { target_input_error "reported time unit is not 1 ps" }
}

# The level's corners (SS and FF for the slice, SS, TT and FF for the top).
proc target_corners {level} {
    return [expr {$level eq "cc_top" ? {ss tt ff} : {ss ff}}]
}

# The parasitics of every corner come from SPEF files when all are given, else
# they are estimated from the placement as in the flow.
proc target_parasitics {level} {
    set corners [target_corners $level]
    set spef {}
    foreach corner $corners {
        set name TARGET_SPEF_[string toupper $corner]
        if {[info exists ::env($name)] && $::env($name) ne ""} { dict set spef $corner $::env($name) }
    }
    if {[dict size $spef] == [llength $corners]} {
        dict for {corner path} $spef {
            target_require_file $path "$corner SPEF"
            read_spef -corner $corner $path
        }
        puts "parasitics: [join [dict values $spef] {, }]"
        return
    }
    if {[dict size $spef] > 0} { target_input_error "SPEF given for [dict keys $spef] only, of $corners" }
    uplevel #0 {source $platform_dir/setRC.tcl}
    if {$level eq "cc_slice"} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# Each mode reads the level's SDC with the propagated clocks of a built tree.
proc target_read_mode {mode sdc} {
    target_require_file $sdc SDC
    set ::MODE $mode
    set ::slice_mode $mode
    set ::env(MODE) $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# A pin is on the clock network when a clock arrives at it as a clock.
proc target_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] > 0} { lappend pins $pin }
    }
    return $pins
}

# Without buffers or inverters on the clock network the database has no tree
# yet, and insertion and slew would be those of one ideal net.
proc target_require_tree {pins} {
    set buffers {}
    foreach cell [get_cells -of_objects $pins] {
        if {[regexp {^(BUF|CLKBUF|INV|CKINV|HB)} [get_property $cell ref_name]]} { dict set buffers [get_full_name $cell] 1 }
    }
    set buffers [dict size $buffers]
    if {$buffers == 0} { target_input_error "no clock tree: the clock network holds no buffer or inverter" }
    puts "clock network: [llength $pins] pins, $buffers buffers and inverters"
}
