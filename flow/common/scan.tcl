# ==============================================================================
# scan.tcl
# Scan chain ordering, linking and port buffers
# ==============================================================================

# Greedy nearest neighbour from the point given, in Manhattan distance. Each
# point is {x y instance}.
proc nearest_order {points x y} {
    set order {}
    while {[llength $points]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend order [lindex $point 2]
        lassign $point x y
    }
    return $order
}

# Links the flops in order, each SI on the net of the previous QN, and returns
# the net of the last QN. QN keeps its functional net, so a flop with an
# unconnected QN is given a net of its own.
proc link_flops {chain order net} {
    set block [ord::get_db_block]
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_link_${chain}_$index]
            $qn connect $net
        }
        incr index
    }
    return $net
}

# Puts a buffer between a net and a port or pin, placed at the given point, and
# returns the buffer's output net.
proc insert_scan_buffer {name input_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_buffer_cell]
    if {$master eq "NULL"} { error "no master $::scan_buffer_cell" }
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output_net
}

# Location of a port's first pin.
proc port_location {bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "port [$bterm getName] is not placed" }
    return [list $x $y]
}

# The net that a chain starts from: the output of the port's input buffer, or
# a new buffer when the port has none.
proc scan_in_net {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    if {[llength $loads] != 0} { error "port [$bterm getName] already has [llength $loads] loads" }
    lassign [port_location $bterm] x y
    regsub -all {[\[\]]} [$bterm getName] _ base
    return [insert_scan_buffer ${base}buffer $net $x $y]
}

# Drives an output port from the chain's last net through a buffer of its own.
proc drive_scan_out {bterm net} {
    set block [ord::get_db_block]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    lassign [port_location $bterm] x y
    regsub -all {[\[\]]} [$bterm getName] _ base
    set output_net [insert_scan_buffer ${base}buffer $net $x $y]
    $bterm connect $output_net
}

# Location of a net's port pin or driver.
proc net_location {net} {
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    error "net [$net getName] has no driver"
}
