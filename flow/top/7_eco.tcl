# ==============================================================================
# 7_eco.tcl
# cc_top slice clock balance and timing repair on the routed top
# ==============================================================================

# Round 1 repairs slew, setup and hold. Round 2 repairs what the routing of
# round 1 left. Round 3 repairs setup and hold on the routed and extracted
# result of round 2 and routes only the nets it changed. Every round balances the slice clock pins, moves late leaves of
# port registers and delays the clocks of registers that miss setup.
set round  $::env(ECO_ROUND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# Each hold repair gives the slice clock pins their extra hold margin, as in
# 6_cts.tcl (hold_extra_set in load.tcl).
source $::env(FLOW_DIR)/top/eco_load.tcl

# ------------------------------------------------------------------------------
# Slews on the extracted parasitics
# ------------------------------------------------------------------------------

# repair_design judges slew on its own wire estimates, which read up to 15%
# below the extracted parasitics on the long two-pin nets from the row-3
# station into the slices. The router's repairs after an ECO round also
# detour some of those nets: g_row[3].u_station/cell320 drove 15.2 fF of wire
# at 213 ps after round 1 and 27.0 fF at 368 ps after round 2. The drivers
# over the limit less eco_slew_upsize on the extracted parasitics are listed
# before any edit and upsized after the repair, unless the repair changed
# them.
proc extracted_slew_drivers {limit} {
    global block
    set drivers {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { continue }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $limit} { dict set drivers [$inst getName] [list $slew [[$inst getMaster] getName]] }
        }
    }
    return $drivers
}

# The next stronger cell of the same function, from the drive strength in the
# kit's cell names (INVx1 to INVx3, BUFx2 to BUFx4): at least twice the
# strength where the library has it, else the strongest one.
proc stronger_cell {master} {
    global top_dont_use
    if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_.*)$} $master -> head strength fast tail]} { return "" }
    set best ""
    for {set k [expr {$strength + 1}]} {$k <= 4 * $strength + 4} {incr k} {
        set name $head$k$fast$tail
        if {[llength [get_lib_cells -quiet */$name]] == 0} { continue }
        set banned 0
        foreach pattern $top_dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {$banned} { continue }
        set best $name
        if {$k >= 2 * $strength} { break }
    }
    return $best
}

set slew_drivers [extracted_slew_drivers [expr {$eco_max_slew * (1.0 - $eco_slew_upsize / 100.0)}]]
set clock_sinks [slow_clock_sinks $eco_clock_slew]
puts "extracted parasitics: [dict size $slew_drivers] drivers over the slew limit less the margin,\
    [dict size $clock_sinks] clock nets with register pins over $eco_clock_slew ps"

# ------------------------------------------------------------------------------
# Connections before the edits
# ------------------------------------------------------------------------------

set signatures [routed_net_signatures]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slice clock pins
# ------------------------------------------------------------------------------

# Each round balances the slice clock pins again at both corners, on the
# extracted parasitics, with the new buffers timed without wire (they stand
# beside the pins): in run top_route_8 the full reroutes left them 29.5 to
# 30.5 ps apart after a balance in round 1 alone, against a target of 30 ps.
set slice_pins [dict keys [slice_arrivals ss]]
set added [balance_block_pins core_clk $slice_corners $slice_pins $slice_delay_buffer $slice_delay_rounds \
    $slice_pin_tolerance $slice_delay_steps $slice_delay_limit $slice_delay_gain core_clk_eco_delay_${round} {}]

# ------------------------------------------------------------------------------
# Late leaves of port registers
# ------------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period
# (53.3 ps) of the mean clock arrival of all registers, at every corner. In
# run top_route_8 the tree left five leaf buffers of the egress output buffer
# 50 to 68 ps after that mean at SS (clkbuf_leaf_304_core_clk_regs: 14 flops
# of u_egress/out_entry at 845.6 ps against 777.7), while leaves 1 to 3 um
# away drove their registers at 791 ps. Each of those leaves took its input
# from a branch far off, and the leaf alone took 103 ps. A leaf buffer whose
# port registers arrive more than eco_port_late after the mean is moved to the
# input net of the nearest leaf buffer within eco_port_radius um whose
# registers arrive within eco_port_window of the mean; each such net takes at
# most eco_port_moves of them. A branch buffer left without load is removed.
proc leaf_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"} { return $inst }
    }
    return ""
}

proc balance_port_leaves {} {
    global block dbu port_clock_pins eco_port_late eco_port_window eco_port_radius eco_port_moves
    set mean [register_mean ss]
    # Leaf buffers of every register, with the latest arrival of their registers
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set vertex_arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $vertex_arrivals core_clk ss]} { continue }
        set arrival [sta::time_sta_ui [dict get $vertex_arrivals core_clk ss]]
        set leaf [leaf_driver $pin]
        if {$leaf eq ""} { continue }
        set name [$leaf getName]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $arrival} { dict set leaves $name $arrival }
    }
    set late {}
    dict for {name pin} $port_clock_pins {
        set arrival [clock_latency $pin core_clk ss]
        if {$arrival <= $mean + $eco_port_late} { continue }
        set leaf [leaf_driver $pin]
        if {$leaf eq ""} { error "eco: port register $name at [format %.1f $arrival] ps has no leaf buffer" }
        dict set late [$leaf getName] [dict get $leaves [$leaf getName]]
    }
    set moves {}
    set moved 0
    dict for {name arrival} $late {
        set leaf [$block findInst $name]
        lassign [$leaf getLocation] x y
        set best ""
        set best_distance 1e9
        dict for {other other_arrival} $leaves {
            if {[dict exists $late $other] || abs($other_arrival - $mean) > $eco_port_window} { continue }
            set candidate [$block findInst $other]
            set parent [[$candidate findITerm A] getNet]
            if {$parent eq "NULL" || ([dict exists $moves [$parent getName]]
                                      && [dict get $moves [$parent getName]] >= $eco_port_moves)} { continue }
            lassign [$candidate getLocation] cx cy
            set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance > $eco_port_radius} {
            puts [format "eco: leaf %s at %.1f ps has no leaf within %.1f um to move to" $name $arrival $eco_port_radius]
            continue
        }
        set input [$leaf findITerm A]
        set old [$input getNet]
        set parent [[$best findITerm A] getNet]
        $input disconnect
        $input connect $parent
        dict incr moves [$parent getName]
        incr moved
        puts [format "eco: leaf %s (%.1f ps) moved to the input net of %s (%.1f ps), %.1f um away" \
            $name $arrival [$best getName] [dict get $leaves [$best getName]] $best_distance]
        # A branch buffer that drove only the moved leaf goes, and so on up.
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set driver ""
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
            set next [[$driver findITerm A] getNet]
            puts "eco: branch buffer [$driver getName] left without load, removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old $next
        }
    }
    puts [format "eco: %d of %d late port register leaves moved (register mean %.1f ps at SS)" \
        $moved [dict size $late] $mean]
}

balance_port_leaves

# ------------------------------------------------------------------------------
# Clock delay ahead of late registers
# ------------------------------------------------------------------------------

# The registers that take the pins' inputs and the ingress skid state miss
# setup by up to 60 ps, while the paths that leave them have 100 ps and more
# to spare. Each core_clk register that misses setup gets delay buffers ahead
# of its clock pin, one for each whole step of delay it lacks, as long as its
# own paths out keep the margin and its clock stays within eco_late_cap of
# the mean register arrival: in run top_route_8 a bound of 40 ps left the row
# 1 station's slice_ack_desc registers at -10.3 ps with 650 ps to spare after
# them. Registers on the ports keep their clocks. Run top_route_6 broke
# sign-off's port skew with 20 of them delayed, and run top_route_9, which let
# them take delay up to 30 ps past the mean, took the input-pin registers of
# u_ingress to -17.2 ps of hold at FF, where the budgeted pins leave a narrow
# window, and their skew to 50.9 ps.
proc delay_late_registers {step} {
    global block dbu slice_delay_buffer eco_delay_step eco_skew_margin eco_late_cap eco_skew_steps
    global port_clock_pins
    set mean [register_mean ss]
    # Path objects do not survive the next search, so the endpoints are read first.
    set misses {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    set delayed 0
    set buffers 0
    foreach miss $misses {
        lassign $miss pin slack
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
        if {[llength $clock_pin] != 1 || [get_property $cell ref_name] eq $::slice_name} { continue }
        if {[dict exists $port_clock_pins [get_full_name $cell]]} { continue }
        set vertex_arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
        if {![dict exists $vertex_arrivals core_clk ss]} { continue }
        set arrival [sta::time_sta_ui [dict get $vertex_arrivals core_clk ss]]
        set out 1e9
        foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            set out [get_property $path slack]
        }
        # Whole steps: as many as the miss needs, as far as the room allows.
        # Rounding the need down left misses under one step untouched (run
        # top_route_8: -15.2 ps into u_spine_north, with 675 ps to spare after).
        set need [expr {int(ceil(-$slack / double($eco_delay_step)))}]
        set room [expr {min($out - $eco_skew_margin, $mean + $eco_late_cap - $arrival)}]
        set count [expr {min($need, int(floor($room / $eco_delay_step)), $eco_skew_steps)}]
        if {$count < 1} { continue }
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -buffer_cell $slice_delay_buffer -load_pins $clock_pin -location $location \
                -buffer_name core_clk_skew_${step}_[incr buffers]
        }
        incr delayed
    }
    puts [format "late registers: %d of %d missing setup delayed by %d buffers (mean arrival %.1f ps)" \
        $delayed [llength $misses] $buffers $mean]
}

delay_late_registers $round

# ------------------------------------------------------------------------------
# Hold buffers ahead of late input registers
# ------------------------------------------------------------------------------

# The setup repair neither removes nor shrinks hold buffers, so a budgeted
# input pin behind a chain of them can stay inside the margin while its hold
# has room to spare. In run top_route_15 with the margin (trial
# eco3_setup_1), ack1_desc[108] into u_ingress/pin_desc[268] ended at -0.9
# ps of setup after routing, behind nine hold buffers, with +33.3 ps of hold
# at FF. In the last round, before its repairs and so on the extracted
# parasitics alone, each endpoint inside the margin loses the plain hold
# buffer nearest to it, where its hold slack keeps eco_unbuffer_hold ps above
# the hold margin. Delay cells stay, since one reads up to 40 ps at FF. A
# choice made after the repairs missed this endpoint, since the nets that
# they edit are timed without wires until routing.
proc hold_buffer_ahead {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads == 1 && [string match hold* [$driver getName]]
            && [string match BUF* [[$driver getMaster] getName]]} { return $driver }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
}

proc unbuffer_setup_endpoints {margin} {
    global eco_hold_margin eco_unbuffer_hold
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
    }
    set unbuffered {}
    dict for {name record} $endpoints {
        lassign $record pin setup
        if {[get_property $pin direction] ne "input"} { continue }
        # Lockup latches read no slack while they borrow
        if {[regexp {^D[HL]L} [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
        set hold 1e9
        foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set hold [get_property $path slack]
        }
        if {$hold < $eco_hold_margin + $eco_unbuffer_hold} { continue }
        set buffer [hold_buffer_ahead $pin]
        if {$buffer eq "" || [$buffer getName] in $unbuffered} { continue }
        lappend unbuffered [$buffer getName]
        puts [format "eco: %s at %.1f ps of setup and %.1f ps of hold loses %s" \
                  $name $setup $hold [$buffer getName]]

        # Bypassed by database edits (block_pins.tcl), as balance_port_leaves
        # moves leaves.
        bypass_buffer $buffer
    }
    puts "eco: [llength $unbuffered] of [dict size $endpoints] setup endpoints inside the margin lose a hold buffer"
}

if {$round == 3} { unbuffer_setup_endpoints $eco_final_setup_margin }

# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------

# Routing detours leave some slice outputs and row-station inputs over the
# slew limit, which placement estimates did not show.
# Sign-off read up to 15% more slew than this repair left on the row-3
# station nets after round 1, so round 2 repairs to a margin.
if {$round == 1} {
    repair_design -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_tns
} elseif {$round == 2} {
    repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
} else {
    # Round 3 keeps the wires of every net it leaves alone, so a setup repair
    # here holds after routing, where the full reroutes of rounds 1 and 2
    # moved setup by up to 37 ps (run top_route_8: -11.9 ps after round 2,
    # -15.2 after a round 3 that rerouted the whole top). Buffer removal is
    # skipped: after the hold buffers bypassed above it stopped OpenROAD on
    # signal 11 in rsz::Resizer::stitchTrees (UnbufferMove, run top_route_24).
    repair_timing -setup -setup_margin $eco_final_setup_margin -repair_tns $eco_setup_tns -skip_buffer_removal
    set slew_drivers {}
    set clock_sinks {}
}

set upsized 0
dict for {name record} $slew_drivers {
    lassign $record slew master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { continue }
    # Registers keep their size, so that no scan flop moves.
    if {[string match SDF* $master]} { continue }
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
        puts [format "%s (%s): %.1f ps, no stronger cell" $name $master $slew]
        continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
    incr upsized
    puts [format "%s: %.1f ps on extracted parasitics, %s to %s" $name $slew $master $stronger]
}

set clock_buffers [buffer_clock_sinks $clock_sinks $eco_clock_buffer clock_slew_eco$round $eco_clock_group]
puts "eco: $upsized drivers upsized for slew, $clock_buffers clock buffers for slow register pins"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The repair stops with RSZ-0060 once it has used its buffer budget. The
# buffers placed up to then are kept, and the endpoints left are reported.
# Round 3's hold buffers keep its setup margin, since no round follows to
# repair what they take.
set hold_setup_margin [expr {$round == 3 ? $eco_final_setup_margin : 0}]
if {[catch {repair_hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin \
                -max_buffer_percent $eco_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "hold repair stopped at its buffer budget: $message"
}

# The repair can leave a few endpoints inside its margin (RSZ-0064). In the
# last round each of them gets one delay cell ahead of its pin, where setup
# leaves room for it.
if {$round == 3} {
    set mended 0
    # Pin objects are kept, since names with brackets do not survive get_pins.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $eco_hold_margin] {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] $pin
    }
    set mend_cell [get_lib_cells */$eco_mend_cell]
    unset_dont_use $mend_cell
    dict for {name pin} $endpoints {
        if {[get_property $pin direction] ne "input"} { continue }
        set setup 1e9
        foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set setup [get_property $path slack]
        }
        if {$setup < $eco_mend_setup} { continue }
        insert_buffer -buffer_cell $eco_mend_cell -load_pins $pin -buffer_name hold_mend_[incr mended] \
            -net_name hold_mend_net_$mended
    }
    set_dont_use $mend_cell
    puts "eco: $mended of [dict size $endpoints] hold endpoints inside the margin mended with $eco_mend_cell"
}


# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Cells that were placed before the edits and kept their master are locked,
# so that legalisation moves only the new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The moved cells keep one site free on either side. Round 1 of the
# clean-checkout run at 201f985 placed them against locked cells, and
# detailed routing then stopped on DRT-1231: no access point for the SE pin
# of u_ingress/pin_desc[211].
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend moving [$inst getName]
    }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $moving] -left 0 -right 0
puts "eco: [llength $moving] cells legalised with one site of padding"
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_eco repaired
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr new_cells }
}

# The fill goes back before routing, since the decaps carry M1 shapes.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set changed [destroy_changed_wires $signatures]
puts "eco: $added slice delay buffers, $new_cells new cells, $changed routed nets changed"

global_route -end_incremental -congestion_report_file $reports/7_eco_${round}_congestion.rpt

source $::env(FLOW_DIR)/top/7_eco_route.tcl
