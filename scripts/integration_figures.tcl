# ==============================================================================
# integration_figures.tcl
# Clock insertion and layout figures for chip integration
# ==============================================================================

proc fail {message} {
    puts "integration_figures: $message"
    exit 1
}

foreach name {INTEGRATION_LEVEL INTEGRATION_CORNER INTEGRATION_DB INTEGRATION_SPEF INTEGRATION_RUN
              INTEGRATION_RESULT ROOT_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

set level    $::env(INTEGRATION_LEVEL)
set corner   $::env(INTEGRATION_CORNER)
set database $::env(INTEGRATION_DB)
set spef     $::env(INTEGRATION_SPEF)
set run      $::env(INTEGRATION_RUN)
set result   $::env(INTEGRATION_RESULT)
set layout   [expr {[info exists ::env(INTEGRATION_LAYOUT)] ? $::env(INTEGRATION_LAYOUT) : ""}]
set nldm     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$level ni {cc_slice cc_top}} { fail "unknown level $level" }
if {$corner ni {ss tt ff}} { fail "unknown corner $corner" }
if {![file isfile $database]} { fail "missing database $database" }
if {![file isfile $spef] || [file size $spef] == 0} { fail "missing SPEF $spef" }
set sdc $::env(ROOT_DIR)/sdc/$level.sdc
if {![file isfile $sdc]} { fail "missing SDC $sdc" }

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# Every corner is read straight from the kit, in a session of its own. With
# several corners in one session the fast views were timed with slow delays.
sta::suppress_msg 1212
set tag [string toupper $corner]
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        if {[llength $found] != 1} { fail "[llength $found] $group $vt libraries for $tag in $nldm" }
        lappend libs [lindex $found 0]
    }
}
if {$level eq "cc_slice"} {
    lappend libs $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib
} else {
    if {![info exists ::env(INTEGRATION_VIEWS)] || $::env(INTEGRATION_VIEWS) eq ""} {
        fail "INTEGRATION_VIEWS is not set"
    }
    lappend libs $::env(INTEGRATION_VIEWS)/cc_slice_$corner.lib
}
foreach lib $libs {
    if {![file isfile $lib]} { fail "missing library $lib" }
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$database holds [$block getName], expected $level" }

# The slice is read as its views are written, without a driving cell on
# core_clk, so its figures compare with the view's clock-tree path.
set ::MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$level eq "cc_slice"} {
    rename set_driving_cell set_driving_cell_all
    proc set_driving_cell {args} {
        set ports [lmap port [get_ports [lindex $args end]] {
            if {[get_full_name $port] eq "core_clk"} continue
            set port
        }]
        if {[llength $ports]} { set_driving_cell_all {*}[lrange $args 0 end-1] $ports }
    }
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# A pin's latency is the rising arrival midway between early and late, as the
# SDC's at_mean_arrival counts it, taken from the clock's own port.
sta::worst_slack_cmd max
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        dict set found $clock [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return $found
}

set origin {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports $name]
    set at_port [arrival [sta::get_port_pin_error port $port]]
    dict set origin $name [expr {[dict exists $at_port $name] ? [dict get $at_port $name] : 0.0}]
}

# Sink groups: {clock group} -> {pin latency ...}
set sinks {}
proc add_sink {group pin} {
    global sinks origin
    dict for {clock time} [arrival $pin] {
        dict lappend sinks [list $clock $group] [get_full_name $pin] [expr {$time - [dict get $origin $clock]}]
    }
}

foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "cc_slice"} continue
    if {[string match fakeram* $cell]} {
        add_sink "SRAM clock pins" $pin
    } else {
        add_sink "Flip-flops" $pin
    }
}

if {$level eq "cc_top"} {
    foreach inst [get_cells * -filter "ref_name == cc_slice"] {
        add_sink "Slice clock pins" [get_pins [get_full_name $inst]/core_clk]
    }

    # Port registers, as sign-off's port skew counts them
    set registers {}
    foreach port [all_inputs -no_clocks] {
        foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
            dict set registers [get_full_name $cell] $cell
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
            if {[get_full_name $cell] ne ""} { dict set registers [get_full_name $cell] $cell }
        }
    }
    dict for {name cell} $registers {
        if {[get_property $cell ref_name] eq "cc_slice"} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
            add_sink "Port registers" $pin
        }
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks [list $name Flip-flops]]} { fail "clock $name reaches no register" }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

proc rule {} { return "========== ====================== ======= ========= ========= ========= ========= =========" }

set stream [open $result w]
puts $stream "$level at [string toupper $corner], run $run (make integration-figures)"
puts $stream ""
puts $stream "Database:   [file normalize $database]"
puts $stream "Parasitics: [file normalize $spef]"
puts $stream "Libraries:  [llength $libs] files, [string toupper $corner] only"
puts $stream ""
puts $stream "Latency of the rising edge from the clock pin, midway between early and late (ps)."
puts $stream ""
puts $stream [rule]
puts $stream [format "%-10s %-22s %7s %9s %9s %9s %9s %9s" Clock Sinks Count Min Mean Max Spread Skew]
puts $stream [rule]
foreach key [lsort [dict keys $sinks]] {
    lassign $key clock group
    set times [dict values [dict get $sinks $key]]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {max($high - $mean, $mean - $low)}]
    puts $stream [format "%-10s %-22s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $times] \
        $low $mean $high [expr {$high - $low}] $skew]
}
puts $stream [rule]
puts $stream ""
puts $stream "Spread is max - min; skew is the largest distance from the mean."
dict for {clock time} $origin {
    puts $stream [format "Arrival at the %s pin itself, subtracted above: %.1f ps" $clock $time]
}

if {$level eq "cc_top"} {
    puts $stream ""
    puts $stream [format "%-22s %9s" "Slice clock pin" "ps"]
    foreach {name time} [lsort -stride 2 -dictionary [dict get $sinks {core_clk {Slice clock pins}}]] {
        puts $stream [format "%-22s %9.1f" $name $time]
    }
}
close $stream
puts "written: $result"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if {$layout eq ""} { exit 0 }

proc microns {value} { return [ord::dbu_to_microns $value] }

# Signal pins by group: the bits, their span along the edge and their layers
proc pin_groups {block} {
    set groups {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [regsub {\[\d+\]$} [$bterm getName] ""]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend groups $name [list $x $y [[$box getTechLayer] getName]]
            }
        }
    }
    return $groups
}

set die [$block getDieArea]
set stream [open $layout w]
puts $stream "$level layout, run $run (make integration-figures)"
puts $stream ""
puts $stream [format "Die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts $stream ""
puts $stream "=========================== ====== ============ ============ ============ ============ ========"
puts $stream [format "%-27s %6s %12s %12s %12s %12s %-8s" Pins Bits "x from" "x to" "y from" "y to" Layers]
puts $stream "=========================== ====== ============ ============ ============ ============ ========"
set rows {}
dict for {name points} [pin_groups $block] {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set layers [lsort -unique [lmap point $points {lindex $point 2}]]
    lappend rows [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [format "%-27s %6d %12.3f %12.3f %12.3f %12.3f %-8s" \
        $name [llength $points] [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] \
        [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]] [join $layers ,]]]
}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { puts $stream [lindex $row 2] }
puts $stream "=========================== ====== ============ ============ ============ ============ ========"

# Supply pins
puts $stream ""
set supplies [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set bterm
}]
if {![llength $supplies]} { puts $stream "Supply pins: none" }
foreach bterm $supplies {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict incr shapes [[$box getTechLayer] getName] }
    }
    puts $stream [format "Supply pin %-4s %-6s %s" [$bterm getName] [$bterm getSigType] \
        [join [lmap {layer count} $shapes {string cat "$count shapes on $layer"}] ", "]]
}

# Slice placement and scan elements of the top
if {$level eq "cc_top"} {
    puts $stream ""
    puts $stream [format "%-10s %-6s %10s %10s" Slice Orient "x (um)" "y (um)"]
    foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        puts $stream [format "%-10s %-6s %10.3f %10.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
    }
    set latches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
    puts $stream ""
    puts $stream "Lockup latches scan_lockup_*: [llength $latches]"
}
close $stream
puts "written: $layout"
