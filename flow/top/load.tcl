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

define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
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
proc release_scan_case {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}
