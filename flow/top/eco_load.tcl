# ==============================================================================
# eco_load.tcl
# Start of a routed ECO stage: database, parasitics, reports, net signatures
# ==============================================================================

# Sourced at top level by 7_eco.tcl and 7_rail_ends.tcl, with round, input
# and output set.

source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/top/eco_settings.tcl
read_physical_views

load_stage $build/$input.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
    -clock ${min_clock_layer}-${max_routing_layer}
source $::env(FLOW_DIR)/common/clock_balance.tcl
source $::env(FLOW_DIR)/common/block_pins.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The placement estimates put the slice clock pins 22 ps apart, and the
# routed clock nets 55 to 60 ps apart, so the last balance and the repairs
# run on the parasitics extracted from the routed input.
foreach corner $corners {
    read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc

source $::env(FLOW_DIR)/top/eco_report.tcl

set port_clock_pins [port_registers]
report_eco before
report_slices before
report_ports before

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# A net keeps its wires only if its pins, their cells and their places are
# unchanged, so each routed net's pins are recorded before the edits.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc routed_net_signatures {} {
    global block
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

# The wires of every recorded net whose signature changed are destroyed;
# returns their count. The resizer drops the wires of the nets it edits as
# it goes, so the count includes changed nets without wires.
proc destroy_changed_wires {signatures} {
    global block
    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $signatures $name]} { continue }
        if {[net_signature $net] ne [dict get $signatures $name]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
        }
    }
    return $changed
}
