# ==============================================================================
# eco_report.tcl
# cc_top ECO timing, slice clock and port register reports
# ==============================================================================

proc report_eco {step} {
    global reports round
    puts "$step"
    foreach {corner side} {ss max ss min ff min} {
        set scene [sta::find_scene $corner]
        puts [format "  %s %s slack %.1f ps, tns %.1f ps" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/7_eco_${round}_${step}_hold.rpt
}

proc slice_arrivals {corner} {
    global block slice_name
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_name} { continue }
        set pin [$inst getName]/core_clk
        dict set arrivals $pin [clock_latency [get_pins $pin] core_clk $corner]
    }
    return $arrivals
}

proc report_slices {step} {
    foreach corner {ss ff} {
        set arrivals [slice_arrivals $corner]
        set values [dict values $arrivals]
        puts [format "%s slice clock pins %s: %.1f to %.1f ps, spread %.1f ps" $step $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

# Registers on the core_clk ports, whose clock arrivals sign-off holds within
# 5% of the period of their own mean
proc port_registers {} {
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
    sta::worst_slack_cmd max
    set pins {}
    dict for {name cell} $registers {
        if {[get_property $cell ref_name] eq $::slice_name} { continue }
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
        if {[llength $pin] != 1} { continue }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals core_clk ss]} { dict set pins $name $pin }
    }
    if {![dict size $pins]} { error "no core_clk register found on the ports" }
    return $pins
}

# Mean clock arrival of every core_clk register at one corner, in ps: the
# reference of the SDC's port budgets and of sign-off's port skew
proc register_mean {corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set vertex_arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $vertex_arrivals core_clk $corner]} {
            lappend arrivals [sta::time_sta_ui [dict get $vertex_arrivals core_clk $corner]]
        }
    }
    if {![llength $arrivals]} { error "no core_clk register at corner $corner" }
    return [mean $arrivals]
}

# Port register arrivals against the mean of all registers, as sign-off
# takes them
proc report_ports {step} {
    global port_clock_pins
    foreach corner {ss ff} {
        set values {}
        dict for {name pin} $port_clock_pins {
            lappend values [clock_latency $pin core_clk $corner]
        }
        set mean [register_mean $corner]
        puts [format "%s port registers %s: %d, %.1f to %.1f ps, register mean %.1f ps, skew %.1f ps" $step $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
            [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]]
    }
}
