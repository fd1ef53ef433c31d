# ==============================================================================
# 2_floorplan.tcl
# cc_slice outline, rows, macros and pins
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage ""
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Height is set by the two stacked 84 um SRAMs of the outer columns. The width
# follows from the target utilisation, with the taps counted as a share of the
# core. Since RTL freeze the outline is fixed, and the derived width is only
# reported beside it.
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
set core_height [snap_up $core_height $row_height]
set derived_width [expr {($cell_area + $macro_area) / (($target_utilisation - $tap_area_share) * $core_height)}]
set derived_width [snap_up $derived_width $site_width]
set core_width  [snap_up $frozen_core_width $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $reports/2_floorplan_outline.rpt w]
puts $outline [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $outline [format "%-22s %10.1f um2" "macros" $macro_area]
puts $outline [format "%-22s %10.2f" "target utilisation" $target_utilisation]
puts $outline [format "%-22s %10.2f" "tap share allowed" $tap_area_share]
puts $outline [format "%-22s %10.3f um" "derived core width" $derived_width]
puts $outline [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $outline [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
close $outline

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Columns run from the far (west) edge inwards. Each macro is mirrored (MY) so
# its M4 pin edge faces east, and a soft blockage keeps the pin channel east of
# each column free of standard cells.
set core     [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set column_x $core_llx
set placed   {}
set m4_rows  [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_pitch [expr {([lindex $m4_rows 1] - [lindex $m4_rows 0]) / double($dbu)}]

foreach {column master_name pattern} $macro_columns {
    set members {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend members $inst
        }
    }
    if {[llength $members] == 0} { error "no $master_name instance matches $pattern for column $column" }
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]

    set width  [expr {[[[lindex $members 0] getMaster] getWidth] / double($dbu)}]
    set height [expr {[[[lindex $members 0] getMaster] getHeight] / double($dbu)}]
    set count  [llength $members]

    # Two tall macros go flush with the bottom and top of the core. Shorter ones
    # are stacked in the middle of the column. place_macro moves a macro up onto
    # the next M4 track, so the top one starts a track lower to stay inside.
    if {$count * $height > $core_ury - $core_lly} { error "column $column is taller than the core" }
    if {$count == 2 && 2 * $height > 0.9 * ($core_ury - $core_lly)} {
        set rows [list $core_lly [expr {$core_ury - $height - $track_pitch}]]
    } else {
        # Stacked macros keep a halo between them, or the router cannot reach
        # the lowest pins of the upper one without a spacing error.
        set gap   [snap_up $macro_halo $row_height]
        set stack [expr {$count * $height + ($count - 1) * $gap}]
        set start [expr {$core_lly + (($core_ury - $core_lly) - $stack) / 2.0}]
        set start [expr {$core_lly + [snap_up [expr {$start - $core_lly}] $row_height]}]
        set rows {}
        for {set i 0} {$i < $count} {incr i} { lappend rows [expr {$start + $i * ($height + $gap)}] }
    }

    foreach inst $members y $rows {
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $macro_orientation
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }

    set channel_llx 0.0
    foreach inst $members { set channel_llx [expr {max($channel_llx, [[$inst getBBox] xMax] / double($dbu))}] }
    set channel_urx [expr {$channel_llx + $channel_width}]
    set keepout [odb::dbBlockage_create $block \
        [expr {round($channel_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
        [expr {round($channel_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
    $keepout setSoft
    set column_x [snap_up [expr {$channel_urx - $core_llx}] $site_width]
    set column_x [expr {$core_llx + $column_x}]
}

if {[llength $placed] != [llength $macros]} {
    error "[expr {[llength $macros] - [llength $placed]}] macros belong to no column"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# One fixed order from south to north on the east edge. An MY copy keeps every
# pin at the same height, so the east slices of a row see the same order.
set pin_groups {
    scan_out* evt_* upd_valid upd_data* ack_credit
    core_clk rst_n
    ack_valid ack_desc* upd_credit cfg_* scan_en test_mode scan_in*
}
set ordered {}
foreach group $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $group $name] && $name ni $ordered && $name ni $names} { lappend names $name }
    }
    lappend ordered {*}[lsort -dictionary $names]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - [llength $ordered]}] ports are in no pin group"
}

set die      [$block getDieArea]
set die_urx  [expr {[$die xMax] / double($dbu)}]
set span_lly [expr {$core_lly + 1.0}]
set span_ury [expr {$core_ury - 1.0}]
set pitch    [expr {($span_ury - $span_lly) / [llength $ordered]}]
set index 0
foreach name $ordered {
    set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set layer [$tech findLayer $layer_name]
    set thickness [expr {[$layer getWidth] / double($dbu)}]
    set y [expr {$span_lly + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list $die_urx $y] \
        -pin_size [list 0.4 $thickness] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

report_design_area
save_stage 2_floorplan
