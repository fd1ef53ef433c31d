# ==============================================================================
# balance_test.tcl
# The slice clock pin balance (flow/common/block_pins.tcl) on a model of pins
# ==============================================================================
# Each case in BALANCE_CASES (a space-separated list of files) sets `case`, a
# dict of the balance's arguments and of one model pin per block pin: its
# arrival at each corner with no buffer, the delay of each buffer after the
# first at each corner, and the first buffer's extra delay (its pin load
# leaves the upstream net). The actions of the balance are replaced by the
# model. A case passes when the balance ends within its guard at every corner,
# leaves in place the best state that it measured, and returns its number of
# buffers. With BALANCE_OPTIMA naming the output of tests/balance/optimum.py
# (the least worst spread of each case by exhaustive search), a case also
# fails when it ends more than 0.05 ps above that. Prints PASS or FAIL a case
# and fails on any FAIL.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/block_pins.tcl

proc model_arrival {pin corner} {
    global model counts
    set n [dict get $counts $pin]
    set arrival [dict get $model $pin base $corner]
    if {$n > 0} {
        set arrival [expr {$arrival + [dict get $model $pin first $corner] + $n * [dict get $model $pin delay $corner]}]
    }
    return $arrival
}

proc block_pin_arrivals {clock corners pins} {
    global measured counts
    set arrivals {}
    foreach corner $corners {
        foreach pin $pins { dict set arrivals $corner $pin [model_arrival $pin $corner] }
    }
    lappend measured [list [block_pin_cost [block_pin_spreads $arrivals] $counts] $counts]
    return $arrivals
}

proc block_pin_add_buffer {pin buffer name} {
    global counts owners
    dict incr counts $pin
    dict set owners $name $pin
    return $name
}

proc block_pin_remove_buffer {name} {
    global counts owners
    if {![dict exists $owners $name]} { error "no delay buffer $name to take out" }
    dict incr counts [dict get $owners $name] -1
    set owners [dict remove $owners $name]
}

set cases [split [string trim [expr {[info exists ::env(BALANCE_CASES)] ? $::env(BALANCE_CASES) : ""}]]]
if {![llength $cases]} { puts "FAIL no case given in BALANCE_CASES"; exit 1 }
set optima {}
if {[info exists ::env(BALANCE_OPTIMA)]} {
    set stream [open $::env(BALANCE_OPTIMA)]
    foreach line [split [string trim [read $stream]] \n] {
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
            puts "FAIL unparsed line in $::env(BALANCE_OPTIMA): $line"
            exit 1
        }
        dict set optima {*}$line
    }
    close $stream
}
set failed 0
foreach file $cases {
    if {[catch {source $file} message]} { puts "FAIL $file: $message"; incr failed; continue }
    set model [dict get $case pins]
    set counts {}
    dict for {pin record} $model { dict set counts $pin 0 }
    set owners {}
    set measured {}
    set corners [dict get $case corners]
    set start [clock milliseconds]
    set left [balance_block_pins core_clk $corners [dict keys $model] BUF \
        [dict get $case rounds] [dict get $case tolerance] [dict get $case steps] \
        [dict get $case limit] [dict get $case gain] delay {}]
    set time [expr {[clock milliseconds] - $start}]
    set spreads {}
    foreach corner $corners {
        set values [lmap pin [dict keys $model] { model_arrival $pin $corner }]
        dict set spreads $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    set cost [block_pin_cost $spreads $counts]
    set faults {}
    dict for {corner spread} $spreads {
        if {$spread > [dict get $case guard]} {
            lappend faults [format "%.1f ps at %s above the guard of %.1f ps" $spread $corner [dict get $case guard]]
        }
    }
    foreach record $measured {
        if {[block_pin_better [lindex $record 0] $cost]} {
            lappend faults "a better state was measured and not kept: [lindex $record 1]"
            break
        }
    }
    set name [file rootname [file tail $file]]
    if {[info exists ::env(BALANCE_OPTIMA)]} {
        if {![dict exists $optima $name]} {
            lappend faults "no optimum given for $name"
        } elseif {[lindex $cost 0] > [dict get $optima $name] + 0.05} {
            lappend faults [format "ends at %.1f ps, the optimum is %.1f ps" [lindex $cost 0] [dict get $optima $name]]
        }
    }
    if {$left != [tcl::mathop::+ {*}[dict values $counts]]} {
        lappend faults "returned $left buffers, the model holds [tcl::mathop::+ {*}[dict values $counts]]"
    }
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name: [join $faults {; }]"
    } else {
        puts [format "PASS %s: spread %s with %d buffers, %d measurements, %d ms" $name \
            [format_spreads $spreads] $left [llength $measured] $time]
    }
}
if {$failed} { puts "balance: $failed of [llength $cases] cases failed"; exit 1 }
puts "balance: [llength $cases] cases passed"
