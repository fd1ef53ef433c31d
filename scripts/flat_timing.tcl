# ==============================================================================
# flat_timing.tcl
# Flat cc_top timing with every cc_slice netlist linked
# ==============================================================================

proc fail {message} {
    puts "flat_timing: $message"
    exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_SLICE_OUT FLAT_TOP_OUT FLAT_JSON FLAT_SLICES FLAT_PROPAGATED FLAT_SEQ_DIR ROOT_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set json_path   $::env(FLAT_JSON)
set slice_count $::env(FLAT_SLICES)
set propagated  $::env(FLAT_PROPAGATED)
set top_sdc     $::env(ROOT_DIR)/sdc/cc_top.sdc
set nldm        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$mode ni {func shift}} { fail "unknown mode $mode" }
if {$corner ni {SS FF}} { fail "unknown corner $corner" }

set slice_netlist $::env(FLAT_SLICE_OUT)/layout/final.v
set top_netlist   $::env(FLAT_TOP_OUT)/layout/final.v
set slice_spef    $::env(FLAT_SLICE_OUT)/parasitics/$corner.spef
set top_spef      $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
foreach path [list $slice_netlist $top_netlist $slice_spef $top_spef $top_sdc] {
    if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc usable {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e15}]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
    if {![usable $value]} { return null }
    return [format %.2f $value]
}

proc bump {port key} {
    global ports
    dict set ports $port $key [expr {[dict get $ports $port $key] + 1}]
}

set started [clock seconds]
set problems {}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# Timing group from output port: the kit's own Liberty, harmless here.
sta::suppress_msg 1212

# The sequential cells come from run-time copies without the gated fall arc's
# condition, as flat_timing.py writes them.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# One corner per session, so the SRAMs' only view is read under its own name.
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The slice is linked as its own netlist. Its Liberty view is never read, so
# an instance that misses the netlist shows as a black box below.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design cc_top

set slices {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set inst [$children next]
    if {[[$inst cell] name] eq "cc_slice"} { lappend slices $inst }
}
$children finish
set slices [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $slices]

if {[llength $slices] != $slice_count} {
    fail "[llength $slices] cc_slice instances in $top_netlist, expected $slice_count"
}
foreach inst $slices {
    if {[$inst is_leaf] || [$inst liberty_cell] ne "NULL"} {
        fail "[get_full_name $inst] is not linked to the slice netlist"
    }
    set inner [$inst child_iterator]
    set empty [expr {![$inner has_next]}]
    $inner finish
    if {$empty} { fail "[get_full_name $inst] links to an empty cc_slice module" }
}

# A black box with connected pins is an unlinked cell. One without pins is a
# physical-only cell (tap, fill), which has no timing.
set physical 0
set unlinked {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[$inst liberty_cell] ne "NULL"} continue
    set connected 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} { set connected 1 }
    }
    $pins finish
    if {$connected} {
        lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
    } else {
        incr physical
    }
}
$leaves finish
if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 9] {, }]"
}
puts "linked: [llength $slices] slices, $physical physical-only cells"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $top_spef
foreach inst $slices {
    read_spef -path [get_full_name $inst] $slice_spef
}

proc has_load {pin} {
    set net [$pin net]
    if {$net eq "NULL"} { return 0 }
    set found 0
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {($other ne $pin) && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
            set found 1
            break
        }
    }
    $connected finish
    return $found
}

# Drivers that reach no load need no parasitics. Every other driver in the
# report is a failure, and a line of another form stops the run.
set annotation_report [file rootname $json_path].annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set section ""
set unloaded 0
set unannotated {}
set partial {}
set stream [open $annotation_report]
foreach line [split [read $stream] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { fail "$annotation_report: pin $name not found" }
        if {$section eq "unannotated"} {
            if {[has_load $pin]} { lappend unannotated $name } else { incr unloaded }
        } elseif {$section eq "partial"} {
            lappend partial $name
        } else {
            fail "$annotation_report: driver outside a section: $line"
        }
    } elseif {[regexp {^  (\S+)$} $line]} {
        if {$section ne "partial"} { fail "$annotation_report: load outside a section: $line" }
    } elseif {[string trim $line] ne ""} {
        fail "$annotation_report: unread line: $line"
    }
}
close $stream
if {$section ne "partial"} { fail "$annotation_report: incomplete report" }
if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}
if {[llength $partial]} {
    lappend problems "[llength $partial] nets partly without parasitics, first [lindex $partial 0]"
}
puts "parasitics: [llength $unannotated] unannotated, [llength $partial] partial, $unloaded drivers without load"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::MODE $mode
set ::clock_tree_built $propagated
read_sdc $top_sdc

# The top's SDC sees the SRAMs only inside the slice views. Flat, they carry
# the same 10% as in the slice's own constraints.
set rams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $rams] != 2} { fail "SRAM Liberty cells not found" }
set_timing_derate -cell_delay -early 0.90 $rams
set_timing_derate -cell_delay -late  1.10 $rams

set core_clock [sta::find_clock core_clk]
if {$core_clock eq "NULL"} { fail "no core_clk after $top_sdc" }

# ------------------------------------------------------------------------------
# Top ports whose paths stay in the top
# ------------------------------------------------------------------------------

# The top's SDC counts each port's delays from the register nearest the mean
# clock arrival of the block's registers. At the top's own sign-off the slices
# are macros and their registers are not counted; flat, their registers are
# most of the design and their later clocks move the mean and the reference
# register with it (sign-off of eco3_trial_4's database: -38.95 ps of setup
# on the input-pin registers here, met at the top). A port whose paths start
# or end only at top registers runs through top cells and the top's
# parasitics alone, which the top's sign-off times against the top's own
# reference. Those paths are reported here and do not judge the flat run;
# every port path that reaches into a slice stays judged.
set slice_names {}
foreach inst $slices { dict set slice_names [get_full_name $inst] 1 }

proc in_slice {pin} {
    global slice_names
    return [dict exists $slice_names [lindex [split [get_full_name $pin] /] 0]]
}

set top_inputs {}
foreach port [all_inputs -no_clocks] {
    set inside 0
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[in_slice $pin]} { set inside 1; break }
    }
    if {!$inside} { lappend top_inputs $port }
}
set top_outputs {}
foreach port [all_outputs] {
    set inside 0
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[in_slice $pin]} { set inside 1; break }
    }
    if {!$inside} { lappend top_outputs $port }
}
if {![llength $top_inputs] || ![llength $top_outputs]} {
    fail "no top-only port found ([llength $top_inputs] inputs, [llength $top_outputs] outputs)"
}

# The worst path of one kind: {slack endpoint}, or {} without a constrained path.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![usable $slack]} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Paths from the ports of both clocks ask the timer for a common period of
# core_clk and fabric_clk, which have none (STA-1010); the SDC keeps the two
# clocks apart.
sta::suppress_msg 1010
set top_port_worst {}
foreach {key delay} {setup max hold min} {
    set worst {}
    foreach found [list [worst_path -path_delay $delay -from $top_inputs] \
                        [worst_path -path_delay $delay -to $top_outputs]] {
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} { set worst $found }
    }
    dict set top_port_worst $key $worst
}
sta::unsuppress_msg 1010
set_false_path -from $top_inputs
set_false_path -to $top_outputs
puts [format "top-only ports: %d inputs, %d outputs, setup %s, hold %s (judged by the top's sign-off)" \
    [llength $top_inputs] [llength $top_outputs] [dict get $top_port_worst setup] [dict get $top_port_worst hold]]

# ------------------------------------------------------------------------------
# Whole-design slack
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "slack: setup %.2f ps (TNS %.2f), hold %.2f ps (TNS %.2f)" $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 5 -format end -digits 2 > [file rootname $json_path].setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 2 > [file rootname $json_path].hold.rpt
report_checks -path_delay max -digits 2 -fields {capacitance slew fanout} > [file rootname $json_path].worst.rpt

# ------------------------------------------------------------------------------
# Clock reference of each slice
# ------------------------------------------------------------------------------

# The slice's budgets count from the mean clock arrival at its own registers,
# taken midway between early and late. Ideal clocks arrive at 0.
set reference {}
foreach inst $slices { dict set reference [get_full_name $inst] {} }
if {[$core_clock is_propagated]} {
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $clock_pin]
        set owner [lindex [split $name /] 0]
        if {![dict exists $reference $owner]} continue
        if {[string match fakeram* [[[$clock_pin instance] liberty_cell] name]]} continue
        set vertex [lindex [$clock_pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} continue
        dict lappend reference $owner [expr {([ps [$late arrival]] + [ps [$early arrival]]) / 2}]
    }
}
foreach owner [dict keys $reference] {
    set times [dict get $reference $owner]
    if {[$core_clock is_propagated]} {
        if {![llength $times]} { fail "no clocked register found in $owner" }
        dict set reference $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    } else {
        dict set reference $owner 0.0
    }
}

# ------------------------------------------------------------------------------
# Slice ports
# ------------------------------------------------------------------------------

proc slice_owner {pin} {
    global slices
    set inst [$pin instance]
    if {[lsearch -exact $slices $inst] >= 0} { return [get_full_name $inst] }
    return ""
}

# Slice outputs that reach this pin through the top, through buffers and
# inverters at most.
proc feeding_ports {pin {depth 0}} {
    set found {}
    set drivers {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other eq $pin} continue
        if {[$other is_hierarchical] && [slice_owner $other] ne "" && [sta::pin_direction $other] eq "output"} {
            lappend found [regsub {\[\d+\]$} [$other port_name] ""]
        } elseif {[$other is_leaf] && [$other is_driver]} {
            lappend drivers $other
        }
    }
    $connected finish
    if {[llength $found] || [llength $drivers] != 1 || $depth > 16} { return $found }
    set driver [lindex $drivers 0]
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || [slice_owner $driver] ne "" || !([$cell is_buffer] || [$cell is_inverter])} {
        return {}
    }
    set pins [[$driver instance] pin_iterator]
    while {[$pins has_next]} {
        set input [$pins next]
        if {[sta::pin_direction $input] eq "input"} { set found [feeding_ports $input [expr {$depth + 1}]] }
    }
    $pins finish
    return $found
}

# Per port: worst setup slack, worst hold slack, the latest time at the pin
# from the slice's clock reference, and the least sum of slack and that time.
proc note_worst {port key value inst pin keep} {
    global ports
    if {$value eq ""} return
    if {[dict exists $ports $port $key value]} {
        set held [dict get $ports $port $key value]
        if {($keep eq "min" && $value >= $held) || ($keep eq "max" && $value <= $held)} return
    }
    dict set ports $port $key [dict create value $value instance $inst pin $pin]
}

set ports {}
set undriven {}
set untimed {}
foreach inst $slices {
    set owner [get_full_name $inst]
    set offset [dict get $reference $owner]
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set direction [sta::pin_direction $pin]
        set bit [$pin port_name]
        set port [regsub {\[\d+\]$} $bit ""]
        if {$port eq "core_clk"} continue
        if {![dict exists $ports $port]} {
            dict set ports $port [dict create direction $direction bits 0 timed 0 fed_by {}]
        }
        bump $port bits

        # Inner side: the slice's own net of the port. Outer side: all else
        # that the pin reaches through the top, other slices included.
        set inner {}
        set term [$pin term]
        if {$term ne "NULL" && [$term net] ne "NULL"} {
            set on_net [[$term net] pin_iterator]
            while {[$on_net has_next]} { dict set inner [$on_net next] 1 }
            $on_net finish
        }
        set drivers {}
        set loads {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {!([$other is_leaf] || [$other is_top_level_port])} continue
            set side [expr {[dict exists $inner $other] ? "inner" : "outer"}]
            if {[$other is_driver]} { lappend drivers [list $side $other] }
            if {[$other is_load]} { lappend loads [list $side $other] }
        }
        $connected finish

        if {$direction eq "input"} {
            set timed_loads [lmap entry $loads { if {[lindex $entry 0] ne "inner"} continue; lindex $entry 1 }]
            if {![llength [lsearch -all -index 0 $drivers outer]]} {
                lappend undriven [get_full_name $pin]
                continue
            }
            foreach port_name [feeding_ports $pin] {
                if {$port_name ni [dict get $ports $port fed_by]} {
                    dict set ports $port fed_by [linsert [dict get $ports $port fed_by] end $port_name]
                }
            }
        } else {
            set timed_loads [lmap entry $loads { if {[lindex $entry 0] ne "outer"} continue; lindex $entry 1 }]
            set driver [lindex [lsearch -inline -index 0 $drivers inner] 1]
            if {$driver eq ""} {
                lappend undriven [get_full_name $pin]
                continue
            }
        }

        # Pin slacks are the timer's own. The arrival is the latest at the
        # first cell inside the slice for an input, at the slice's driver for
        # an output, so the whole port net counts on the top side.
        set timed 0
        foreach load $timed_loads {
            set slack [get_property $load slack_max]
            set from [expr {$direction eq "input" ? $load : $driver}]
            set latest [sta::vertex_worst_arrival_path [lindex [$from vertices] 0] max]
            if {[usable $slack] && $latest ne "NULL"} {
                set pin_time [expr {[ps [$latest arrival]] - $offset}]
                note_worst $port setup $slack $owner $bit min
                note_worst $port pin_time $pin_time $owner $bit max
                note_worst $port slack_plus_pin_time [expr {$slack + $pin_time}] $owner $bit min
                set timed 1
            }
            set slack [get_property $load slack_min]
            if {[usable $slack]} { note_worst $port hold $slack $owner $bit min }
        }
        # In shift mode every scan flop takes SI, so only the scan data ports
        # must be timed there. In functional mode the SDC times only the hold
        # of the paths from the scan_in ports, so the slice scan_in pins need
        # no setup path there.
        set must_time [expr {$mode eq "func" ? $port ne "scan_in" : $port in {scan_in scan_out}}]
        if {!$timed && $must_time && [llength $timed_loads]
            && [sta::pin_sim_logic_value [lindex $timed_loads 0]] ni {0 1}} {
            lappend untimed [get_full_name $pin]
        }
        if {$timed} { bump $port timed }
    }
    $pins finish
}
if {[llength $undriven]} {
    lappend problems "[llength $undriven] slice port pins without a driver, first [lindex $undriven 0]"
}

# A port pin that is neither constant nor timed has lost its launch or
# capture somewhere in the top.
if {[llength $untimed]} {
    lappend problems "[llength $untimed] slice port pins without a constrained path, first [lindex $untimed 0]"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

proc json_worst {entry} {
    if {$entry eq ""} { return null }
    return "\{\"value\": [json_number [dict get $entry value]], \"instance\": [json_string [dict get $entry instance]], \"pin\": [json_string [dict get $entry pin]]\}"
}

set port_lines {}
foreach port [lsort [dict keys $ports]] {
    set record [dict get $ports $port]
    set fields [list "\"direction\": [json_string [dict get $record direction]]" \
                     "\"bits\": [dict get $record bits]" \
                     "\"timed\": [dict get $record timed]" \
                     "\"fed_by\": \[[join [lmap name [lsort [dict get $record fed_by]] {json_string $name}] {, }]\]"]
    foreach key {setup hold pin_time slack_plus_pin_time} {
        set entry [expr {[dict exists $record $key] ? [dict get $record $key] : ""}]
        lappend fields "[json_string $key]: [json_worst $entry]"
    }
    lappend port_lines "    [json_string $port]: \{[join $fields {, }]\}"
}

proc json_top_worst {entry} {
    if {![llength $entry]} { return null }
    return "\{\"value\": [json_number [lindex $entry 0]], \"endpoint\": [json_string [lindex $entry 1]]\}"
}
set top_port_names [lsort [lmap port [concat $top_inputs $top_outputs] {regsub {\[\d+\]$} [get_full_name $port] ""}]]
set top_port_line "\{\"inputs\": [llength $top_inputs], \"outputs\": [llength $top_outputs], \"names\": \[[join [lmap name [lsort -unique $top_port_names] {json_string $name}] {, }]\], \"setup\": [json_top_worst [dict get $top_port_worst setup]], \"hold\": [json_top_worst [dict get $top_port_worst hold]]\}"

set reference_lines [lmap owner [dict keys $reference] {
    format "    %s: %s" [json_string $owner] [json_number [dict get $reference $owner]]
}]

set stream [open $json_path w]
puts $stream "\{"
puts $stream "  \"mode\": [json_string $mode],"
puts $stream "  \"corner\": [json_string $corner],"
puts $stream "  \"slice_netlist\": [json_string [file normalize $slice_netlist]],"
puts $stream "  \"top_netlist\": [json_string [file normalize $top_netlist]],"
puts $stream "  \"slice_spef\": [json_string [file normalize $slice_spef]],"
puts $stream "  \"top_spef\": [json_string [file normalize $top_spef]],"
puts $stream "  \"propagated_clocks\": [expr {[$core_clock is_propagated] ? "true" : "false"}],"
puts $stream "  \"period_ps\": [json_number [ps [$core_clock period]]],"
puts $stream "  \"slices\": [llength $slices],"
puts $stream "  \"physical_only_cells\": $physical,"
puts $stream "  \"drivers_without_load\": $unloaded,"
puts $stream "  \"setup\": \{\"wns\": [json_number $setup_wns], \"tns\": [json_number $setup_tns]\},"
puts $stream "  \"hold\": \{\"wns\": [json_number $hold_wns], \"tns\": [json_number $hold_tns]\},"
puts $stream "  \"top_ports\": $top_port_line,"
puts $stream "  \"clock_reference_ps\": \{\n[join $reference_lines ",\n"]\n  \},"
puts $stream "  \"ports\": \{\n[join $port_lines ",\n"]\n  \},"
puts $stream "  \"problems\": \[[join [lmap problem $problems {json_string $problem}] {, }]\],"
puts $stream "  \"seconds\": [expr {[clock seconds] - $started}]"
puts $stream "\}"
close $stream

foreach problem $problems { puts "problem: $problem" }
puts "written: $json_path"
