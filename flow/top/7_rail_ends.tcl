# ==============================================================================
# 7_rail_ends.tcl
# cc_top clock cells off the rail ends beyond the grid's last via
# ==============================================================================

# Each row's M1 and M2 followpin rails join the grid only at the M2 to M3
# vias under the M5 straps, 5.4 um apart. A rail runs on past its first and
# last via to the row's end, so a cell there draws its current along that
# stub of 18 nm wide rail alone. In run top_route_19 the tree left two BUFx12
# branch buffers of core_clk (clkbuf_6_52_0 and clkbuf_6_53_0) at the west
# end of the spine's rows beside row 2, 3.3 to 4.2 um west of the first via,
# and sign-off read 14.1 mV (2.016%) of VDD drop at them against 7 mV at the
# via, where 2% is the limit.
#
# This stage reads the result of ECO round 3 and estimates the drop that the
# cells on each stub cause at its end. On each stub over rail_end_budget, it
# moves the cells that drive a clock net inward past the stub's via by
# rail_end_clearance um until the rest is within the budget, legalises the
# moved cells alone, routes the nets whose pins moved and writes the final
# database, DEF, netlist and parasitics as the ECO rounds do
# (7_eco_route.tcl). It changes no cell and no connection, so it repairs
# nothing; its timing is reported before and after.

set round  $::env(ECO_ROUND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# Estimated drop in mV at the end of a stub that the cells on it may cause,
# and the clearance in um between a moved cell and the via that bounds the
# stub. Sign-off's limit is 14 mV (2% of 0.7 V), and in run top_route_19 the
# grid read up to 7 mV at the vias of the spine's row ends, so a stub may add
# 5.5 mV with 1.5 mV to spare; the slices' supply pins read 12.9 mV there. A
# lower budget (trial rails_1) moved 17 cells, among them the delay chain
# ahead of the slice clock pins, whose spread then read 32.4 ps at SS
# against the specification's 30 ps.
set rail_end_budget    5.5
set rail_end_clearance 0.216
set rail_supply        0.77

source $::env(FLOW_DIR)/top/eco_load.tcl

# ------------------------------------------------------------------------------
# Rail stubs
# ------------------------------------------------------------------------------

# Rails are the M2 followpins of VDD and VSS, keyed by the y of their centre
# line, which is a row edge. Each rail segment lists the x of the centres of
# the M2 to M3 vias on it.
proc rail_segments {} {
    global block
    set segments {}
    set vias {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "rail ends: no $name net" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} { continue }
                    dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
                } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    dict lappend segments $y [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {![dict size $segments]} { error "rail ends: no M2 followpin rails" }
    # Each segment: {x_low x_high first_via last_via}
    set rails {}
    dict for {y spans} $segments {
        set xs [expr {[dict exists $vias $y] ? [lsort -integer [dict get $vias $y]] : {}}]
        foreach span $spans {
            lassign $span low high
            set inside {}
            foreach x $xs {
                if {$x >= $low && $x <= $high} { lappend inside $x }
            }
            if {![llength $inside]} {
                error [format "rail ends: rail at y = %.3f um from %.3f to %.3f um has no via to the grid" \
                    [expr {$y / double($::dbu)}] [expr {$low / double($::dbu)}] [expr {$high / double($::dbu)}]]
            }
            dict lappend rails $y [list $low $high [lindex $inside 0] [lindex $inside end]]
        }
    }
    return $rails
}

# The span {low high} in which the cell stands clear of both of its rails'
# stubs, or an error where a rail under it is missing.
proc clear_span {inst rails} {
    global rail_end_clearance dbu
    set box [$inst getBBox]
    set low -1e18
    set high 1e18
    foreach y [list [$box yMin] [$box yMax]] {
        if {![dict exists $rails $y]} { error "rail ends: no rail at y = [expr {$y / double($dbu)}] um under [$inst getName]" }
        set found 0
        foreach segment [dict get $rails $y] {
            lassign $segment x_low x_high first last
            if {[$box xMin] < $x_low || [$box xMax] > $x_high} { continue }
            set low [expr {max($low, $first + round($rail_end_clearance * $dbu))}]
            set high [expr {min($high, $last - round($rail_end_clearance * $dbu))}]
            set found 1
        }
        if {!$found} { error "rail ends: [$inst getName] lies on no single rail segment at y = [expr {$y / double($dbu)}] um" }
    }
    return [list $low $high]
}

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Resistance of the rail in ohm per um: M1 and M2 of the followpins in
# parallel, at the values of the platform's setRC.tcl (kohm per um at the
# layers' minimum width of 18 nm, which the rails have).
proc rail_ohms_per_um {} {
    global platform_dir
    set stream [open $platform_dir/setRC.tcl]
    set text [read $stream]
    close $stream
    set conductance 0.0
    foreach layer {M1 M2} {
        if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+)" $text -> kohms]} {
            error "rail ends: no resistance for $layer in $platform_dir/setRC.tcl"
        }
        set conductance [expr {$conductance + 1.0 / ($kohms * 1000.0)}]
    }
    return [expr {1.0 / $conductance}]
}

# Current in mA of each standard cell, from its power at the fast corner
# over that corner's supply, with the clocks toggling every cycle and the
# data held still. The data's activity is the workload's, which the flow
# does not have: at the default activity the station multiplexers at the
# spine's top row ends read 17 mV of stub drop, where sign-off read about 2
# in run top_route_19. The clock network's current, the register clock pins'
# included, does not depend on the workload.
proc cell_currents {} {
    global block rail_supply
    set scene [sta::find_scene ff]
    set_power_activity -global -activity 0.0 -duty 0.5
    set_power_activity -input -activity 0.0 -duty 0.5
    set currents {}
    foreach sta_inst [sta::network_leaf_instances] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} { continue }
        set power [sta::instance_power $sta_inst $scene]
        dict set currents [$inst getName] [expr {[lindex $power 3] / $rail_supply * 1000.0}]
    }
    if {![dict size $currents]} { error "rail ends: no cell has a power" }
    return $currents
}

# Each stub: the rail segment from its end to its outermost via. Its drop in
# mV at the end is the rail's resistance times the sum, over the cells whose
# pins stand on it, of each cell's current times its distance from the via.
proc stub_key {y side segment} { return "$y $side [lrange $segment 0 1]" }

proc stub_drops {rails currents ohms} {
    global block dbu
    set drops {}
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $currents $name]} { continue }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        foreach y [list [$box yMin] [$box yMax]] {
            if {![dict exists $rails $y]} { continue }
            foreach segment [dict get $rails $y] {
                lassign $segment low high first last
                if {$centre < $low || $centre > $high} { continue }
                if {$centre < $first} {
                    set key [stub_key $y west $segment]
                    set distance [expr {($first - $centre) / double($dbu)}]
                } elseif {$centre > $last} {
                    set key [stub_key $y east $segment]
                    set distance [expr {($centre - $last) / double($dbu)}]
                } else { continue }
                set moment [expr {[dict get $currents $name] * $distance}]
                dict set drops $key [expr {([dict exists $drops $key] ? [dict get $drops $key] : 0.0) + $moment * $ohms}]
                dict lappend cells $key [list $name $moment]
            }
        }
    }
    return [list $drops $cells]
}

set rails [rail_segments]
set ohms [rail_ohms_per_um]
set currents [cell_currents]
lassign [stub_drops $rails $currents $ohms] drops stub_cells
set worst [lsort -real -decreasing -stride 2 -index 1 $drops]
puts [format "rail ends: %d stubs, rail %.1f ohm/um; the worst:" [dict size $drops] $ohms]
foreach {key drop} [lrange $worst 0 19] {
    lassign $key y side
    puts [format "  y = %.3f um %s: %.2f mV" [expr {$y / double($dbu)}] $side $drop]
}

# On each stub over the budget, the clock cells go, the largest product of
# current and distance first, until the rest is within it.
set stubs {}
dict for {key drop} $drops {
    if {$drop <= $rail_end_budget} { continue }
    set rest $drop
    foreach entry [lsort -real -decreasing -index 1 [dict get $stub_cells $key]] {
        if {$rest <= $rail_end_budget} { break }
        lassign $entry name moment
        set inst [$block findInst $name]
        if {![clock_driver $inst]} { continue }
        dict set stubs $name [clear_span $inst $rails]
        set rest [expr {$rest - $moment * $ohms}]
        puts [format "rail ends: stub %s at %.2f mV: %s, %.2f mV" $key $drop $name [expr {$moment * $ohms}]]
    }
    if {$rest > $rail_end_budget} {
        error [format "rail ends: stub %s reads %.2f mV without its clock cells, over %.2f" $key $rest $rail_end_budget]
    }
}
puts "rail ends: [dict size $stubs] clock cells to move off stubs over $rail_end_budget mV"
# RAIL_ENDS_LIST set: list the stubs and the moves, and stop.
if {[info exists ::env(RAIL_ENDS_LIST)]} { exit }

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

set signatures [routed_net_signatures]

remove_fillers
global_route -start_incremental

# Each cell goes to the nearest site inside its clear span, in its row; the
# legaliser then finds it a free place near there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
dict for {name span} $stubs {
    lassign $span low high
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] x y
    if {[$box xMin] < $low} {
        set target [expr {int(ceil(($low - $x) / double($site_width))) * $site_width + $x}]
    } else {
        set target [expr {$x - int(ceil(([$box xMax] - $high) / double($site_width))) * $site_width}]
    }
    $inst setLocation $target $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
    puts [format "rail ends: %s (%s) from x = %.3f to %.3f um, clear span %.3f to %.3f um" $name \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$target / double($dbu)}] \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Every other placed cell is locked, so that legalisation moves only these.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {[llength $moved]} {
    set names [lmap inst $moved { $inst getName }]
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The legaliser may have put a cell back on a stub, so every stub is
# estimated again, with the currents as before: one over the budget fails
# the stage.
lassign [stub_drops $rails $currents $ohms] drops stub_cells
set over 0
dict for {key drop} $drops {
    if {$drop <= $rail_end_budget} { continue }
    puts [format "rail ends: stub %s still reads %.2f mV" $key $drop]
    incr over
}
set worst [lsort -real -decreasing -stride 2 -index 1 $drops]
puts [format "rail ends: worst stub after the moves %.2f mV" [lindex $worst 1]]
if {$over} { error "rail ends: $over stubs over $rail_end_budget mV after legalisation" }

filler_placement $fill_cells
check_placement -verbose
global_connect

set changed [destroy_changed_wires $signatures]
puts "rail ends: [llength $moved] clock cells moved, $changed routed nets changed"

global_route -end_incremental -congestion_report_file $reports/7_eco_${round}_congestion.rpt

source $::env(FLOW_DIR)/top/7_eco_route.tcl
