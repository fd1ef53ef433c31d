# ==============================================================================
# slice_views.tcl
# cc_slice abstract LEF and one corner's Liberty
# ==============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

set corner    $::env(VIEW_CORNER)
set slice_odb $::env(SLICE_ODB)
set views     $::env(SLICE_VIEWS)
set slice_sdc $::env(ROOT_DIR)/sdc/cc_slice.sdc
file mkdir $views

# ------------------------------------------------------------------------------
# Read one corner
# ------------------------------------------------------------------------------

# The typical corner is not in the platform's corner list, so its libraries
# are read straight from the kit, the compressed ones included.
if {$corner eq "tt"} {
    set libs {}
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs {*}[glob $lib_source/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
        }
    }
    lappend libs $lib_source/fakeram_256x128.lib $lib_source/fakeram_256x64.lib
} else {
    set libs [corner_libs $corner]
}
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $slice_odb
puts "slice database: $slice_odb"

# ------------------------------------------------------------------------------
# Constraints without a clock driver
# ------------------------------------------------------------------------------

# The slice SDC is read with set_driving_cell narrowed to the data ports.
# write_timing_model folds a clock driver into every arc, which would give the
# top a clock-to-output about 25 ps slower and hold about 23 ps kinder than flat.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set ports [lindex $args end]
    set data_ports {}
    foreach port [get_ports $ports] {
        if {[get_full_name $port] ne "core_clk"} { lappend data_ports $port }
    }
    if {[llength $data_ports]} { set_driving_cell_all {*}[lrange $args 0 end-1] $data_ports }
}

if {![info exists ::env(MODE)]} { set ::env(MODE) func }
set MODE $::env(MODE)
if {[file exists $slice_sdc]} {
    puts "slice constraints: $slice_sdc"
    source $slice_sdc
} else {
    puts "slice constraints: none yet, core_clk only"
    create_clock -name core_clk -period 1066.67 [get_ports core_clk]
}

# ------------------------------------------------------------------------------
# Parasitics and clock
# ------------------------------------------------------------------------------

# A routed slice is read with its extracted parasitics, a placed one with
# placement estimates.
source $platform_dir/setRC.tcl
set has_tree 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CLKBUF* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
        set has_tree 1
        break
    }
}
set spef [file rootname $slice_odb].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $slice_odb]} {
    puts "slice parasitics: $spef"
    read_spef $spef
} else {
    puts "slice parasitics: placement estimate"
    estimate_parasitics -placement
}
if {$has_tree} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name cc_slice_$corner -cell_name cc_slice $views/cc_slice_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/cc_slice.lef
}
