# ==============================================================================
# open.tcl
# OpenROAD session setup for a slice stage
# ==============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# With no previous stage the LEFs and the netlist are read, else the database.
proc open_stage {previous} {
    global build tech_lef cell_lefs macro_lefs design_name
    if {$previous eq ""} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        read_verilog $build/1_synth.v
        link_design $design_name
    } else {
        read_db $build/$previous.odb
    }
}

proc read_constraints {} {
    global dont_use_cells platform_dir
    read_sdc $::env(SLICE_SDC)
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    # Clock nets are estimated on M5 rather than at the platform's 51 ohm/um.
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Scan case analysis stalls repair_design, and shift paths need hold repair in
# the functional clock, so the flow times scan_en and test_mode free. Their own
# paths into the SE pins are left out, since sign-off holds them constant in
# functional mode and shifts at 10 ns.
proc release_scan_case {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}
