# ==============================================================================
# platform.tcl
# ASAP7 views, corners and cell lists
# ==============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_source    $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# Gunzipped Liberty copies are made under the build folder by make.
set lib_dir       $::env(BUILD_DIR)/lib

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $lef_dir/fakeram_256x128.lef \
                        $lef_dir/fakeram_256x64.lef]

# ------------------------------------------------------------------------------
# Timing views per corner
# ------------------------------------------------------------------------------

# ss: 0.63 V 100 C, ff: 0.77 V 25 C. The SRAMs only have a typical view, which
# stands in at both corners behind the 10% derate in the SDC.
proc corner_libs {corner} {
    global lib_dir lib_source
    set tag [dict get {ss SS ff FF} $corner]
    set libs {}
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib
        }
        lappend libs $lib_source/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # A second corner can't load a library name twice, so the fast corner reads
    # renamed copies.
    foreach ram {fakeram_256x128 fakeram_256x64} {
        lappend libs [expr {$corner eq "ss" ? "$lib_source/$ram.lib" : "$lib_dir/${ram}_$corner.lib"}]
    }
    return $libs
}

set corners       {ss ff}
set setup_corner  ss

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC_* ICGx1_* ICGx3_* ICGx4_* ICGx5_*}

set tap_cell      TAPCELL_ASAP7_75t_L
set tie_low       {TIELOx1_ASAP7_75t_L L}
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054
