# ==============================================================================
# views_check.tcl
# Timing load of one level's hand-off views
# ==============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count 4

set level  $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Physical and timing views
# ------------------------------------------------------------------------------

# The LEFs let the filler-free netlist link in OpenROAD, and the top links the
# slice through its abstract.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "cc_top"} {
    read_lef $views/cc_slice/cc_slice.lef
} else {
    foreach lef $macro_lefs { read_lef $lef }
}

define_corners $corner
foreach lib [corner_libs $corner] {
    if {$level eq "cc_top" && [string match *fakeram* $lib]} { continue }
    read_liberty -corner $corner $lib
}
if {$level eq "cc_top"} {
    read_liberty -corner $corner $views/cc_slice/cc_slice_$corner.lib
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------

read_verilog $views/$level/$level.v
link_design $level
read_spef -corner $corner $views/$level/${level}_$corner.spef
read_sdc $views/$level/${level}_func.sdc

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures {}

set unlinked 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} { continue }
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} { incr unlinked }
}
if {$unlinked} { lappend failures "$unlinked instances without a Liberty cell" }

# A driver without a load has no wire, so it is missing from the SPEF. Only
# a driver of a loaded net counts as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    lappend failures "no count in the annotation report"
}
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        set net [expr {$driver eq "" ? "" : [get_nets -quiet $name]}]
    }
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$driver eq "" || [llength $loads]} { lappend loaded $name } else { incr unloaded }
}
puts "unannotated drivers: $listed, without a load: $unloaded, loaded: [llength $loaded]"
foreach name [lrange $loaded 0 9] { puts "  unannotated loaded driver $name" }
if {[llength $loaded]} { lappend failures "[llength $loaded] loaded drivers without parasitics" }
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial} {
    lappend failures "$partial partially unannotated drivers"
}

if {![llength [all_clocks]]} { lappend failures "no clock in ${level}_func.sdc" }

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

foreach failure $failures { puts "FAIL timing $level: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS timing $level at $corner"
