# ==============================================================================
# 3_pdn.tcl
# cc_top taps and power grid, M1 to M9
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/2_floorplan.odb

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows are cut at the hard blockages before the taps go in. Otherwise tapcell
# fills the blocked channels and margins, and the taps left beside them are
# too far apart for the tap rule.
set block [ord::get_db_block]
set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]
set site_dbu [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} { continue }
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {[$area xMax] <= $x0 || [$area xMin] >= $x1} { lappend cut $piece; continue }
            if {[$area xMin] > $x0} { lappend cut [list $x0 [expr {$x0 + ([$area xMin] - $x0) / $site_dbu * $site_dbu}]] }
            if {[$area xMax] < $x1} { lappend cut [list [expr {$x1 - ($x1 - [$area xMax]) / $site_dbu * $site_dbu}] $x1] }
        }
        set pieces $cut
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} { continue }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        set sites [expr {($x1 - $x0) / $site_dbu}]
        if {$sites < 10} { continue }
        odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_dbu
        incr index
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5 -offset 2.16
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch $strap_pitch_m7 -offset 3.24
add_pdn_stripe -grid top -layer M8 -width $strap_width_top -spacing 1.6 -pitch $strap_pitch_m8 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width $strap_width_top -spacing 1.6 -pitch $strap_pitch_m9 -offset 6.0

# The default via arrays break the deck's cut spacing above M6, so the M6-M7
# and M8-M9 arrays are given explicit cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slice supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -macro -name slices -cells $slice_name -voltage_domains CORE \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
global_connect

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# One VDD and one VSS bump in every 50 um cell of a grid from the die's lower
# left corner. A cell cut by the die edge has its bump in the middle of the
# part inside. A bump's pad is taken as 16 um long on the M9 strap of its net
# nearest the bump, moved inward where the strap ends, and feeds the strap at
# five points along the pad. One point a bump would draw its whole current
# through a single spot of the thin M9 strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set bumps_x {}
for {set x0 0} {$x0 < $die_x} {set x0 [expr {$x0 + $bump_pitch}]} {
    lappend bumps_x [expr {($x0 + min($x0 + $bump_pitch, $die_x)) / 2}]
}
set bumps_y {}
for {set y0 0} {$y0 < $die_y} {set y0 [expr {$y0 + $bump_pitch}]} {
    lappend bumps_y [expr {($y0 + min($y0 + $bump_pitch, $die_y)) / 2}]
}

# The list is written into the sign-off configuration as a generated file.
set sources [open $::env(ROOT_DIR)/signoff/cc_top_power.toml w]
puts $sources "# ------------------------------------------------------------------------------"
puts $sources "# cc_top_power.toml"
puts $sources "# Bump feed points of the top's supplies"
puts $sources "# ------------------------------------------------------------------------------"
puts $sources "# Generated by flow/top/3_pdn.tcl from the M9 straps. Edit that script.\n"
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
            lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    if {![llength $straps]} { error "$net_name has no M9 strap" }
    set points {}
    foreach bump_y $bumps_y {
        foreach bump_x $bumps_x {
            set best ""
            foreach strap $straps {
                lassign $strap x y_min y_max
                if {$y_max - $y_min < $bump_pad || $y_min > $bump_y + $bump_pitch / 2
                    || $y_max < $bump_y - $bump_pitch / 2} { continue }
                if {$best eq "" || abs($x - $bump_x) < abs([lindex $best 0] - $bump_x)} { set best $strap }
            }
            if {$best eq "" || abs([lindex $best 0] - $bump_x) > $bump_pitch / 2} {
                error [format "%s bump at (%.2f, %.2f) has no M9 strap under it" $net_name $bump_x $bump_y]
            }
            lassign $best x y_min y_max
            set pad_y [expr {min(max($bump_y, $y_min + $bump_pad / 2), $y_max - $bump_pad / 2)}]
            for {set step -2} {$step <= 2} {incr step} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$pad_y + $step * $bump_pad / 4}]]
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points ", "]\]"
    puts "$net_name: [llength $straps] M9 straps, [expr {[llength $bumps_x] * [llength $bumps_y]}] bumps, [llength $points] feed points"
}
close $sources

write_db $build/3_pdn.odb
