# ==============================================================================
# hold_loads.tcl
# Hold cells of a top database, counted by what their chain feeds
# ==============================================================================
#
# Reads one database (HOLD_DB) with OpenDB alone and counts the instances
# whose names the resizer gives to hold cells (holdN). Each one is followed
# through any further buffers or delay cells to the first load that is none,
# and counted under that load: a slice input, the scan input of a flop, the
# D pin of an input-pin register of u_ingress, the D pin of a register of
# another unit (by its top-level instance), a logic gate, a net with several
# loads, or a top output. Prints one line a kind; HOLD_OUT, if set, gets the
# same lines. A missing database or one with no top block fails.

set db_path $::env(HOLD_DB)
if {![file exists $db_path]} { error "hold_loads: no database $db_path" }
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} { error "hold_loads: $db_path has no block" }

set counts {}
set total 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold(_mend_)?[0-9]+$} $name]} continue
    incr total
    set out ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out $iterm } }
    if {$out eq "" || [$out getNet] eq "NULL"} { dict incr counts unconnected; continue }
    set net [$out getNet]
    set kind other
    for {set hops 0} {$hops < 64} {incr hops} {
        if {[llength [$net getBTerms]]} { set kind "top output"; break }
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} { set kind "several loads"; break }
        set load   [lindex $loads 0]
        set linst  [$load getInst]
        set master [$linst getMaster]
        set mname  [$master getName]
        set lname  [string map {\\ ""} [$linst getName]]
        set pin    [[$load getMTerm] getName]
        if {[$master isBlock]} { set kind "slice input"; break }
        if {[regexp {^(SDF|DFF|DLL|DHL)} $mname]} {
            if {$pin eq "SI"} {
                set kind "scan input"
            } elseif {[regexp {^u_ingress/(pin_|ready|valid_seen)} $lname]} {
                set kind "input-pin register"
            } else {
                set kind "register of [lindex [split $lname /] 0]"
            }
            break
        }
        if {[regexp {^(BUF|HB)} $mname]} {
            set next "NULL"
            foreach iterm [$linst getITerms] { if {[$iterm isOutputSignal]} { set next [$iterm getNet] } }
            if {$next eq "NULL"} { set kind unconnected; break }
            set net $next
            continue
        }
        set kind "logic input"
        break
    }
    dict incr counts $kind
}

# Scan lockup latches have one instance each: group them.
set lines [list [format "%-40s %6d" "hold cells" $total]]
set lockups 0
foreach kind [lsort [dict keys $counts]] {
    if {[string match "register of scan_lockup*" $kind]} { incr lockups [dict get $counts $kind]; continue }
    lappend lines [format "  %-38s %6d" $kind [dict get $counts $kind]]
}
if {$lockups} { lappend lines [format "  %-38s %6d" "register of a scan lockup latch" $lockups] }
foreach line $lines { puts $line }
if {[info exists ::env(HOLD_OUT)]} {
    set stream [open $::env(HOLD_OUT) w]
    puts $stream "# hold cells of $db_path, by what they feed (scripts/hold_loads.tcl)"
    foreach line $lines { puts $stream $line }
    close $stream
}
