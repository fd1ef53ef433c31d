# ==============================================================================
# block_pins.tcl
# Clock arrivals of block pins and their balance by delay buffers
# ==============================================================================
# clock_latency comes from clock_balance.tcl. The search and the balance loop
# use no OpenROAD command of their own beyond block_pin_arrivals and the
# balance's actions on the database, so tests/balance/balance_test.tcl runs
# them on a model.

# Clock arrivals of the block pins at each corner: a dict of corner to a dict
# of pin to ps.
proc block_pin_arrivals {clock corners pins} {
    set arrivals {}
    foreach corner $corners {
        foreach pin $pins { dict set arrivals $corner $pin [clock_latency [get_pins $pin] $clock $corner] }
    }
    return $arrivals
}

# Spread of the block pins at each corner: a dict of corner to ps.
proc block_pin_spreads {arrivals} {
    set spreads {}
    dict for {corner values} $arrivals {
        set list [dict values $values]
        dict set spreads $corner [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    }
    return $spreads
}

# A state is judged by its worst spread over the corners, then by the sum of
# the spreads, then by its number of buffers.
proc block_pin_cost {spreads counts} {
    set values [dict values $spreads]
    return [list [tcl::mathfunc::max {*}$values] [tcl::mathop::+ {*}$values] \
                [tcl::mathop::+ 0 {*}[dict values $counts]]]
}

proc block_pin_better {a b} {
    foreach x $a y $b {
        if {$x < $y - 1e-6} { return 1 }
        if {$x > $y + 1e-6} { return 0 }
    }
    return 0
}

proc format_spreads {spreads} {
    set text {}
    dict for {corner spread} $spreads { lappend text [format "%s %.1f ps" $corner $spread] }
    return [join $text ", "]
}

# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

namespace eval block_pin_search {
    variable pins {}
    variable rows {}
    variable order {}
    variable visited {}
    variable best {}
    variable best_cost {}
    variable leaves 0
}

# The counts of delay buffers, from 0 to limit at each pin, whose predicted
# arrivals cost least, leaving out the states in visited (a list of counts
# dicts) and those where every pin has a buffer: the same buffer more on
# every pin would add insertion delay and, in the prediction, play on the
# pins' small differences of buffer delay. A pin's predicted arrival at m buffers is its measured arrival at
# its present count n plus (m - n) times its own buffer delay at that corner
# (delays: a dict of pin to corner to ps). Every choice is searched, by branch
# and bound on the cost of the pins chosen so far, which only grows as pins
# are added. Returns the counts and their predicted cost, or two empty lists.
proc block_pin_search {arrivals counts delays limit visited} {
    set corners [dict keys $arrivals]
    set first [lindex $corners 0]
    set goal [tcl::mathfunc::max {*}[dict values [dict get $arrivals $first]]]
    set block_pin_search::pins {}
    set block_pin_search::rows {}
    set block_pin_search::order {}
    # Latest pins first, so that the window closes early
    set latest {}
    dict for {pin arrival} [dict get $arrivals $first] { lappend latest [list $pin $arrival] }
    set pins [lmap item [lsort -real -decreasing -index 1 $latest] { lindex $item 0 }]
    foreach pin $pins {
        set n [dict get $counts $pin]
        set row {}
        set nearness {}
        for {set m 0} {$m <= $limit} {incr m} {
            set values {}
            foreach corner $corners {
                lappend values [expr {[dict get $arrivals $corner $pin] + ($m - $n) * [dict get $delays $pin $corner]}]
            }
            lappend row $values
            lappend nearness [list $m [expr {abs([lindex $values 0] - $goal)}]]
        }
        lappend block_pin_search::pins $pin
        lappend block_pin_search::rows $row
        lappend block_pin_search::order [lmap item [lsort -real -index 1 $nearness] { lindex $item 0 }]
    }
    set block_pin_search::visited {}
    foreach state $visited {
        lappend block_pin_search::visited [lmap pin $pins { dict get $state $pin }]
    }
    set block_pin_search::best {}
    set block_pin_search::best_cost {1e30 1e30 1e30}
    set block_pin_search::leaves 0
    set lows [lrepeat [llength $corners] 1e30]
    set highs [lrepeat [llength $corners] -1e30]
    block_pin_search::descend 0 {} $lows $highs 0
    if {$block_pin_search::best eq {}} { return [list {} {}] }
    set chosen {}
    foreach pin $pins m $block_pin_search::best { dict set chosen $pin $m }
    set result {}
    foreach pin [dict keys [dict get $arrivals $first]] { dict set result $pin [dict get $chosen $pin] }
    return [list $result $block_pin_search::best_cost]
}

proc block_pin_search::descend {index chosen lows highs buffers} {
    variable pins
    variable rows
    variable order
    variable visited
    variable best
    variable best_cost
    variable leaves
    if {$index == [llength $pins]} {
        incr leaves
        if {[tcl::mathfunc::min {*}$chosen] > 0 || $chosen in $visited} { return }
        set best $chosen
        set best_cost [bound $lows $highs $buffers]
        return
    }
    set row [lindex $rows $index]
    foreach m [lindex $order $index] {
        set new_lows {}
        set new_highs {}
        foreach value [lindex $row $m] low $lows high $highs {
            lappend new_lows [expr {min($low, $value)}]
            lappend new_highs [expr {max($high, $value)}]
        }
        set cost [bound $new_lows $new_highs [expr {$buffers + $m}]]
        if {![::block_pin_better $cost $best_cost]} { continue }
        descend [expr {$index + 1}] [linsert $chosen end $m] $new_lows $new_highs [expr {$buffers + $m}]
    }
}

proc block_pin_search::bound {lows highs buffers} {
    set worst 0.0
    set sum 0.0
    foreach low $lows high $highs {
        set spread [expr {$high - $low}]
        set worst [expr {max($worst, $spread)}]
        set sum [expr {$sum + $spread}]
    }
    return [list $worst $sum $buffers]
}

# ------------------------------------------------------------------------------
# The balance's actions on the database
# ------------------------------------------------------------------------------

# Adds a delay buffer ahead of a block pin, beside it. Returns the name of
# the instance that now drives the pin, which is the new buffer (the name
# that insert_buffer gives it may differ from the one asked for).
proc block_pin_add_buffer {pin buffer name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [split $pin /] inst term
    set iterm [[$block findInst $inst] findITerm $term]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $buffer} {
        error "$pin: no $buffer drives the pin after insert_buffer"
    }
    return [$driver getName]
}

# Takes a buffer (a database instance) out by database edits: its loads go
# back to its input net. remove_buffers inside the incremental global route
# of the ECO rounds stops on GRT-0703.
proc bypass_buffer {buffer} {
    set input ""
    set output ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
        error "buffer [$buffer getName] is not connected"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} { continue }
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Takes out a delay buffer that block_pin_add_buffer added.
proc block_pin_remove_buffer {name} {
    set buffer [[ord::get_db_block] findInst $name]
    if {$buffer eq "NULL"} { error "no delay buffer $name to take out" }
    bypass_buffer $buffer
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Gives each block pin a buffer of its own beside it. The first buffer ahead
# of a pin takes the pin's load off the tree net and so changes the delay of
# that net's driver, for the pin and for the other pins on the net: from
# -17 to +36 ps at SS and FF alike on the top's tree, where each further
# buffer added 24 to 26 ps at SS and 14 to 15 ps at FF and moved no other
# pin. Behind a buffer of its own, a pin's arrival grows by one delay a
# buffer, which the balance's prediction assumes. Returns the number added.
proc isolate_block_pins {pins buffer prefix} {
    set added 0
    foreach pin $pins {
        block_pin_add_buffer $pin $buffer ${prefix}_[incr added]
    }
    return $added
}

# Sets the number of delay buffers ahead of each pin to counts, adding beside
# the pin or taking out the newest first. chains is the name of a dict of pin
# to the buffers added so far, nearest the pin last.
proc block_pin_apply {counts chainsName buffer prefix serialName} {
    upvar 1 $chainsName chains $serialName serial
    dict for {pin count} $counts {
        set chain [dict get $chains $pin]
        while {[llength $chain] > $count} {
            block_pin_remove_buffer [lindex $chain end]
            set chain [lrange $chain 0 end-1]
        }
        while {[llength $chain] < $count} {
            lappend chain [block_pin_add_buffer $pin $buffer ${prefix}_[incr serial]]
        }
        dict set chains $pin $chain
    }
}

# Brings the clock arrivals of block pins together at every corner given, by
# delay buffers beside the pins. Every block is one master with one insertion
# delay, so equal pin arrivals mean equal register arrivals inside the blocks.
#
# Each round measures the arrivals and keeps the best state reached so far
# (block_pin_cost). It stops once the worst spread is within the tolerance,
# at the round limit, or when no state not yet tried is predicted to beat the
# best one's worst spread by gain ps. Otherwise it moves to the untried state of least predicted cost
# (block_pin_search), with 0 to limit buffers a pin, adding buffers or taking
# back those it added. The prediction starts from each corner's buffer delay
# in steps; each pin's own delay at each corner is then measured from every
# round that changed its count, and a pin not yet changed takes the mean of
# those measured. At the end the best state measured is set
# again. The script settle runs at the global level after each change, to
# legalize the new buffers and estimate parasitics from the placement; with
# none (on extracted parasitics) the new nets are timed without wire. Buffers
# that the flow added before the call stay. Returns the number of buffers
# that it leaves in place, and sets ::block_pin_steps to the mean delay a
# buffer that it measured at each corner.
proc balance_block_pins {clock corners pins buffer rounds tolerance steps limit gain prefix settle} {
    set chains {}
    set counts {}
    set delays {}
    foreach pin $pins {
        dict set chains $pin {}
        dict set counts $pin 0
        foreach corner $corners { dict set delays $pin $corner [dict get $steps $corner] }
    }
    set measured {}
    set serial 0
    set visited [list $counts]
    set arrivals [block_pin_arrivals $clock $corners $pins]
    set best_counts {}
    set best_cost {1e30 1e30 1e30}
    set best_round 0
    for {set round 0} {1} {incr round} {
        set spreads [block_pin_spreads $arrivals]
        set cost [block_pin_cost $spreads $counts]
        puts [format "%s block pins round %d: spread %s; buffers %s" $clock $round \
            [format_spreads $spreads] [join [dict values $counts]]]
        if {[block_pin_better $cost $best_cost]} {
            set best_counts $counts
            set best_cost $cost
            set best_round $round
        }
        if {[lindex $cost 0] <= $tolerance} { break }
        if {$round == $rounds} { break }
        lassign [block_pin_search $arrivals $counts $delays $limit $visited] next predicted
        if {$next eq {} || [lindex $predicted 0] > [lindex $best_cost 0] - $gain} {
            puts [format "%s block pins: no untried state is predicted to beat round %d by %.1f ps" \
                $clock $best_round $gain]
            break
        }
        puts [format "%s block pins: buffers %s predicted to give %.1f ps" $clock \
            [join [dict values $next]] [lindex $predicted 0]]
        block_pin_apply $next chains $buffer $prefix serial
        uplevel #0 $settle
        set previous $arrivals
        set arrivals [block_pin_arrivals $clock $corners $pins]
        dict for {pin count} $next {
            set change [expr {$count - [dict get $counts $pin]}]
            if {$change == 0} { continue }
            dict set measured $pin 1
            foreach corner $corners {
                set step [dict get $steps $corner]
                set delay [expr {([dict get $arrivals $corner $pin] - [dict get $previous $corner $pin]) / double($change)}]
                dict set delays $pin $corner [expr {min(max($delay, 0.25 * $step), 3.0 * $step)}]
            }
        }
        # A pin whose count has not changed yet takes the mean delay of those
        # measured.
        foreach corner $corners {
            set values [lmap pin [dict keys $measured] { dict get $delays $pin $corner }]
            if {![llength $values]} { continue }
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            foreach pin $pins {
                if {![dict exists $measured $pin]} { dict set delays $pin $corner $mean }
            }
        }
        set counts $next
        lappend visited $counts
    }
    if {$counts ne $best_counts} {
        block_pin_apply $best_counts chains $buffer $prefix serial
        uplevel #0 $settle
        set counts $best_counts
        set spreads [block_pin_spreads [block_pin_arrivals $clock $corners $pins]]
        puts [format "%s block pins: state of round %d set again, spread %s; buffers %s" $clock $best_round \
            [format_spreads $spreads] [join [dict values $counts]]]
    }
    # The mean measured delay a buffer at each corner, for a later balance
    set ::block_pin_steps {}
    foreach corner $corners {
        set values [lmap pin [dict keys $measured] { dict get $delays $pin $corner }]
        dict set ::block_pin_steps $corner [expr {[llength $values] ?
            [tcl::mathop::+ {*}$values] / double([llength $values]) : [dict get $steps $corner]}]
    }
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

# Fails the stage when the block pins' clock arrivals are more than limit ps
# apart at any corner given.
proc check_block_pins {clock corners pins limit step} {
    set spreads [block_pin_spreads [block_pin_arrivals $clock $corners $pins]]
    puts [format "%s %s block pin spread: %s (at most %.1f ps)" $step $clock [format_spreads $spreads] $limit]
    dict for {corner spread} $spreads {
        if {$spread > $limit} {
            error [format "%s: %s block pins %.1f ps apart at %s, above %.1f ps" $step $clock $spread $corner $limit]
        }
    }
}
