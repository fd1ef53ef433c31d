# ==============================================================================
# load.tcl
# Views, corners and constraints for cc_top stages
# ==============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
set views   $::env(SLICE_VIEWS)
file mkdir $reports
set_thread_count $thread_count

set top_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The stages time SS and FF. The report stage and the target checks add the
# typical corner (TOP_CORNERS "ss tt ff"), whose cells are those of SS under
# their TT names.
if {[info exists ::env(TOP_CORNERS)] && $::env(TOP_CORNERS) ne ""} { set corners $::env(TOP_CORNERS) }
proc top_corner_libs {corner} {
    if {$corner eq "tt"} { return [string map {_SS_ _TT_} [corner_libs ss]] }
    return [corner_libs $corner]
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [top_corner_libs $corner] {
        if {![string match *fakeram* $lib]} { read_liberty -corner $corner $lib }
    }
    read_liberty -corner $corner $views/cc_slice_$corner.lib
}

proc read_physical_views {} {
    global tech_lef cell_lefs views
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $views/cc_slice.lef
}

proc load_stage {odb} {
    global platform_dir
    read_db $odb
    read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc
    source $platform_dir/setRC.tcl
}

# ------------------------------------------------------------------------------
# Scan case analysis
# ------------------------------------------------------------------------------

# Placement and repair run without the case analysis on scan_en and test_mode.
# With it held, every buffer the resizer inserts restarts constant propagation
# and the delay calculation of the whole design, and repair_design stalls. A
# full timing update must come between the release and the first repair, or
# repair_design stalls all the same. The report stage reads the SDC as written.
#
# The released scan_en also opens the core chains' scan_out gates, whose
# paths from the last flop of a chain (up to 700 um up the spine) are timed
# only in shift mode, at 10 ns. At the functional period they would take
# repair effort for a mode in which they are never timed, so the flow drops
# them. In functional mode the gates hold the pins at 0, which the top
# testbench asserts.
proc release_scan_case {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
    set core_scan_out {}
    for {set chain 0} {$chain < 15} {incr chain} { lappend core_scan_out "scan_out\[$chain\]" }
    set_false_path -to [get_ports $core_scan_out]
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

proc pin_ports {names} {
    set ports {}
    foreach name $names {
        set found [get_ports -quiet "$name $name\\\[*\\\]"]
        if {![llength $found]} { error "no port $name" }
        lappend ports {*}$found
    }
    return $ports
}

# Nets from a budgeted port through its chain of buffers, up to the first
# other cell.
proc port_chain_nets {port} {
    set input [expr {[get_property $port direction] eq "input"}]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set nets {}
    while {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
        set pins [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] == $input} { continue } else { set iterm }
        }]
        if {[llength $pins] != 1} { break }
        set inst [[lindex $pins 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { break }
        set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
    # Each net is named to STA by a buffer pin on it, since the port names'
    # brackets do not survive the pattern match of get_nets.
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
            lappend found [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            break
        }
    }
    return $found
}

# The kit's delay cells are freed for hold repair alone, since repair_design
# and buffer_ports would take them as plain buffers. They stay off the
# budgeted pins, where the OCV on the clock trees leaves a narrow window
# between hold and setup: an HB4xp67 reads about 40 ps at FF and 100 ps at
# SS, and in run top_grt_1 two of them took the ingress pins to -97 ps of
# setup at global route. Those nets are held while the delay cells repair the
# rest, and are then repaired with buffers.
proc repair_hold {args} {
    global hold_delay_cells pin_inputs pin_outputs
    set held {}
    foreach port [pin_ports [concat $pin_inputs $pin_outputs]] {
        lappend held {*}[port_chain_nets $port]
    }
    set cells [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
    set margined [hold_extra_set]
    set_dont_touch $held
    unset_dont_use $cells
    set failed [catch {repair_timing -hold {*}$args} message options]
    set_dont_use $cells
    unset_dont_touch $held
    if {!$failed} {
        set failed [catch {repair_timing -hold {*}$args} message options]
    }
    hold_extra_unset $margined
    if {$failed} { return -options $options $message }
}

# The SDC's uncertainty of one kind (setup or hold) for all clocks.
proc sdc_uncertainty {kind} {
    set stream [open $::env(ROOT_DIR)/sdc/cc_top.sdc]
    set text [read $stream]
    close $stream
    if {![regexp -line "^set_clock_uncertainty -$kind\\s+(\[0-9.\]+)\\s+\\\[all_clocks\\\]\$" $text -> value]} {
        error "no $kind uncertainty for all clocks in cc_top.sdc"
    }
    return $value
}

# Clock pins of the registers behind the budgeted inputs and of the slices get
# input_hold_extra and slice_hold_extra more hold uncertainty (settings.tcl),
# where that is more than none. A pin's own uncertainty replaces the clock's
# for both kinds, so the pin gets the SDC's setup uncertainty as well: with
# hold alone, its setup uncertainty was none, and the tree stage's hold repair
# saw 32 ps more setup slack there than there is (runs top_route_11 and
# top_route_12). Returns the pins, for hold_extra_unset.
proc hold_extra_set {} {
    global pin_inputs input_hold_extra slice_hold_extra slice_name
    set setup [sdc_uncertainty setup]
    set base  [sdc_uncertainty hold]
    set registers {}
    if {$input_hold_extra > 0} {
        foreach port [pin_ports $pin_inputs] {
            foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
                if {[get_property $cell ref_name] eq $slice_name} { continue }
                set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
                if {[llength $pin] == 1} { dict set registers [get_full_name $pin] $pin }
            }
        }
        if {![dict size $registers]} { error "no register found behind the budgeted inputs" }
        set_clock_uncertainty -setup $setup [dict values $registers]
        set_clock_uncertainty -hold [expr {$base + $input_hold_extra}] [dict values $registers]
    }
    set slices {}
    if {$slice_hold_extra > 0} {
        set slices [get_pins -of_objects [get_cells -filter "ref_name==$slice_name"] -filter "name==core_clk"]
        if {![llength $slices]} { error "no $slice_name clock pin found" }
        set_clock_uncertainty -setup $setup $slices
        set_clock_uncertainty -hold [expr {$base + $slice_hold_extra}] $slices
    }
    puts [format "hold repair: %d input registers at %.1f ps, %d slice clock pins at %.1f ps of hold uncertainty, %.1f ps of setup" \
        [dict size $registers] [expr {$base + $input_hold_extra}] [llength $slices] [expr {$base + $slice_hold_extra}] $setup]
    return [concat [dict values $registers] $slices]
}

proc hold_extra_unset {pins} {
    if {[llength $pins]} { unset_clock_uncertainty -setup -hold $pins }
}
