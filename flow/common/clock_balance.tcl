# ==============================================================================
# clock_balance.tcl
# Clock latency queries and gated-branch balancing
# ==============================================================================

# Latency of a clock pin's rising edge at one corner, in ps.
proc clock_latency {pin clock corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Register latencies of each clock gate's branch and of the registers behind
# no gate ("free"), for one clock.
proc branch_latencies {clock corner} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [sta::all_registers -clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock $corner]} { continue }
        set latency [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        set gate free
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { break }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate [$driver getName]
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} { break }
            set net [$input getNet]
        }
        dict lappend latencies $gate $latency
    }
    return $latencies
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean register latency of each branch.
proc branch_means {clock corner} {
    return [dict map {gate values} [branch_latencies $clock $corner] { mean $values }]
}

# Adds buffers ahead of the root of a clock's register tree, which the tree
# builder names clkbuf_regs_0_CLOCK, until the free registers are within the
# tolerance of the mean of the gated registers. The gates hang on the tree
# builder's macro tree beside the slices, so the gated registers arrive with
# the slices' own registers, and the free registers about 50 ps before them.
proc delay_register_tree {clock corner buffer rounds tolerance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} { error "$clock has no register tree root clkbuf_regs_0_$clock" }
    for {set round 0} {$round <= $rounds} {incr round} {
        set latencies [branch_latencies $clock $corner]
        if {![dict exists $latencies free]} { error "$clock reaches no register outside a clock gate" }
        set free [mean [dict get $latencies free]]
        set gated {}
        dict for {gate values} $latencies {
            if {$gate ne "free"} { lappend gated {*}$values }
        }
        if {![llength $gated]} {
            puts "$clock reaches no gated register, register tree left as built"
            return
        }
        set goal [mean $gated]
        puts [format "%s register tree round %d: free registers at %.1f ps, gated registers at %.1f ps" \
            $clock $round $free $goal]
        if {$round == $rounds || $free >= $goal - $tolerance} { break }
        set box [[$root findITerm A] getBBox]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [$root getName]/A] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name ${clock}_tree_delay_$round
        estimate_parasitics -placement
    }
}

# Adds a buffer ahead of the clock pin of each gate whose branch is more than
# the tolerance ahead of the free registers, for at most the rounds given.
proc balance_gated_branches {clock corner buffer rounds tolerance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set round 0} {$round < $rounds} {incr round} {
        set means [branch_means $clock $corner]
        if {![dict exists $means free]} {
            puts "$clock reaches no register outside a clock gate, nothing to balance"
            return
        }
        set free [dict get $means free]
        set added 0
        dict for {gate mean} $means {
            if {$gate eq "free" || $mean >= $free - $tolerance} { continue }
            set pin [get_pins "$gate/CLK"]
            set box [[[$block findInst $gate] findITerm CLK] getBBox]
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name ${clock}_gate_delay_${round}_[incr added]
        }
        puts [format "%s gate balance round %d: free registers at %.1f ps, %d gates delayed" $clock $round $free $added]
        if {$added == 0} { break }
        estimate_parasitics -placement
    }
    dict for {gate mean} [branch_means $clock $corner] { puts [format "%s branch %-50s %.1f ps" $clock $gate $mean] }
}

# Register clock pins over the slew limit at the first corner that has the
# clock, by the net that feeds them. Block pins (SRAMs, slices) are left to
# balances of their own.
proc slow_clock_sinks {limit} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { continue }
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} { continue }
        dict lappend sinks [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
    }
    return $sinks
}

# The slow register pins of each clock net are grouped by the square of the
# given size they sit in, and each group gets a buffer at its centre that
# drives it alone. One buffer for a whole net would stand where the tree's
# own buffer stands when the pins lie at both ends of a long leaf net.
# Returns the number of buffers.
proc buffer_clock_sinks {sinks buffer prefix size} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    dict for {net pins} $sinks {
        set groups {}
        foreach record $pins {
            lassign $record pin slew
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$px / double($dbu)}]
            set y [expr {$py / double($dbu)}]
            dict lappend groups "[expr {int($x / $size)}] [expr {int($y / $size)}]" [list $pin $x $y]
            puts [format "%s: clock slew %.1f ps on %s" [get_full_name $pin] $slew $net]
        }
        dict for {square members} $groups {
            set loads {}
            set x 0.0
            set y 0.0
            foreach member $members {
                lassign $member pin px py
                lappend loads $pin
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            set count [llength $loads]
            insert_buffer -buffer_cell $buffer -load_pins $loads \
                -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name ${prefix}_[incr added]
        }
    }
    return $added
}
