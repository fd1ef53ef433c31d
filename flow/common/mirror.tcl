# ==============================================================================
# mirror.tcl
# Cell mirroring that shortens wire, in database order
# ==============================================================================

# Each placed, movable standard cell is mirrored about its vertical axis
# where that shortens the summed half-perimeter of its nets, as
# optimize_mirroring does. That command visits its candidates in an order
# that follows the nets' memory addresses, so one database can give two
# results from run to run. This procedure visits the cells in the database's
# order of instances and mirrors a cell only where the wire shrinks, so a
# database gives one result wherever and whenever it is run.
# Nets with more than max_pins pins are left out, as the command leaves out
# nets of over 100; supply and special nets have no half-perimeter here.
#
# Returns the number of cells mirrored.

proc mirror_net_box {pins} {
    set box {}
    foreach {key xy} $pins {
        lassign $xy x y
        if {$box eq {}} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    return $box
}

proc mirror_box_hpwl {box} {
    if {$box eq {}} { return 0 }
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc mirror_cells {{max_pins 100}} {
    set block [ord::get_db_block]

    # Pin positions of each net that counts: a dict of "instance/pin" (or
    # "bterm/index" for a placed top-level pin) to {x y}, in dbu.
    set net_pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        set iterms [$net getITerms]
        if {[llength $iterms] > $max_pins} { continue }
        set pins {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { continue }
            dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $x $y]
        }
        foreach bterm [$net getBTerms] {
            set index 0
            foreach bpin [$bterm getBPins] {
                incr index
                if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { continue }
                set box [$bpin getBBox]
                dict set pins "[$bterm getName]/$index" \
                    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[dict size $pins] > 1} { dict set net_pins [$net getName] $pins }
    }
    set before 0
    dict for {name pins} $net_pins { incr before [mirror_box_hpwl [mirror_net_box $pins]] }

    set flip {R0 MY MY R0 MX R180 R180 MX}
    set mirrored 0
    set visited 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} { continue }
        set orient [$inst getOrient]
        if {![dict exists $flip $orient]} { continue }
        incr visited
        # The cell's nets and its pins on each, with their mirrored places
        set box [$inst getBBox]
        set axis [expr {[$box xMin] + [$box xMax]}]
        set moves {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            set net_name [$net getName]
            if {![dict exists $net_pins $net_name]} { continue }
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $net_pins $net_name $key]} { continue }
            lassign [dict get $net_pins $net_name $key] x y
            dict set moves $net_name $key [list [expr {$axis - $x}] $y]
        }
        if {![dict size $moves]} { continue }
        set delta 0
        dict for {net_name moved} $moves {
            set pins [dict get $net_pins $net_name]
            set old [mirror_box_hpwl [mirror_net_box $pins]]
            set new [mirror_box_hpwl [mirror_net_box [dict merge $pins $moved]]]
            incr delta [expr {$new - $old}]
        }
        if {$delta >= 0} { continue }
        $inst setLocationOrient [dict get $flip $orient]
        # The pins' places are read back from the mirrored cell.
        dict for {net_name moved} $moves {
            dict for {key xy} $moved {
                set iterm [$inst findITerm [lindex [split $key /] end]]
                lassign [$iterm getAvgXY] found x y
                if {!$found} { error "mirror: $key has no place after mirroring" }
                dict set net_pins $net_name $key [list $x $y]
            }
        }
        incr mirrored
    }
    set after 0
    dict for {name pins} $net_pins { incr after [mirror_box_hpwl [mirror_net_box $pins]] }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "mirror: %d of %d cells mirrored, HPWL of %d nets %.1f um before, %.1f um after" \
        $mirrored $visited [dict size $net_pins] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
    return $mirrored
}
