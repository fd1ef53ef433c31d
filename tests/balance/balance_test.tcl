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
# buffers. Prints PASS or FAIL a case and fails on any FAIL.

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
        [dict get $case limit] delay {}]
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
    if {$left != [tcl::mathop::+ {*}[dict values $counts]]} {
        lappend faults "returned $left buffers, the model holds [tcl::mathop::+ {*}[dict values $counts]]"
    }
    set name [file rootname [file tail $file]]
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
