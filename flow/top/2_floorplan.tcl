# ==============================================================================
# 2_floorplan.tcl
# cc_top die, slice rows, blockages and pins
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl

read_physical_views
read_verilog $build/1_synth.v
link_design $design_name
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# Slice corners sit on a 1.728 um grid, a common multiple of the site width
# (0.054) and of the M4 and M6 track pitches (0.192), so the pins of both the
# plain and the mirrored copies land on the top's tracks.
set grid 1.728
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set slice_master [[ord::get_db] findMaster $slice_name]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set west_x     $die_margin
set spine_x0   [expr {$west_x + $slice_width}]
set spine_x1   [expr {$spine_x0 + $spine_width}]
set east_x     $spine_x1
set die_width  [expr {$east_x + $slice_width + $die_margin}]

set row0_y     [snap_up $foot_height $grid]
set row_pitch  [snap_up [expr {$slice_height + $row_channel}] $grid]
set die_height [snap_up [expr {$row0_y + 3 * $row_pitch + $slice_height + $die_margin}] 0.27]
set die_width  [snap_up $die_width 0.054]

puts [format "slice %.3f x %.3f um, die %.3f x %.3f um, row pitch %.3f um, channel %.3f um" \
    $slice_width $slice_height $die_width $die_height $row_pitch [expr {$row_pitch - $slice_height}]]

# ------------------------------------------------------------------------------
# Die, rows and tracks
# ------------------------------------------------------------------------------

set core_margin 1.08
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$row0_y + $row * $row_pitch}]
    place_macro -macro_name u_slice[expr {2 * $row}]     -location [list $west_x $y] -orientation R0
    place_macro -macro_name u_slice[expr {2 * $row + 1}] -location [list $east_x $y] -orientation MY
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# Standard cells stand only in the foot and the spine. Hard blockages cover the
# channels between rows, the strip above the top row and the margins beside the
# slices, none of which is wide enough for a useful row.
proc block_area {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
for {set row 0} {$row < $row_count} {incr row} {
    set y0 [expr {$row0_y + $row * $row_pitch + $slice_height}]
    set y1 [expr {$row < $row_count - 1 ? $y0 + $row_pitch - $slice_height : $die_height}]
    block_area 0 $y0 $spine_x0 $y1
    block_area $spine_x1 $y0 $die_width $y1
}
block_area 0 $row0_y $west_x $die_height
block_area [expr {$east_x + $slice_width}] $row0_y $die_width $die_height

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# West to east as the data flows: the AHB slave, the two ingress ports and the
# timestamp, clocks, resets and scan, then the two egress streams.
set pin_order {
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
    ahb_hmastlock ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata
    fabric_rst_n fabric_clk
    ack0_valid ack0_ready ack0_desc ack1_valid ack1_ready ack1_desc ts_now
    core_clk core_rst_n scan_en test_mode scan_in scan_out
    upd0_valid upd0_ready upd0_data upd1_valid upd1_ready upd1_data
}
set pins {}
foreach name $pin_order {
    set bits [lsort -dictionary [lmap port [get_ports -quiet "$name $name\\\[*\\\]"] {get_full_name $port}]]
    if {![llength $bits]} { error "port $name not found" }
    lappend pins {*}$bits
}
if {[llength $pins] != [llength [get_ports *]]} {
    error "pin order lists [llength $pins] of [llength [get_ports *]] ports"
}

# Slots on every second M5 and M7 track, merged from west to east. The pins
# are spread evenly over the pin window rather than packed at the centre:
# packed, the input and hold buffers behind them crowd one 20 um box of the
# foot, and detailed routing stalls there.
set slots {}
foreach {layer pitch offset width} {M5 0.096 0.012 0.024 M7 0.128 0.016 0.032} {
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        lappend slots [list [format %.3f $x] $layer $width]
    }
}
set slots [lsort -real -index 0 $slots]
set centre [expr {($spine_x0 + $spine_x1) / 2}]
set low [lsearch -index 0 -real -bisect $slots [expr {$centre - $pin_window / 2}]]
set high [lsearch -index 0 -real -bisect $slots [expr {$centre + $pin_window / 2}]]
set stride [expr {($high - $low) / [llength $pins]}]
if {$stride < 1} { error "[llength $pins] pins do not fit the $pin_window um pin window" }
set first [expr {[lsearch -index 0 -real -bisect $slots $centre] - $stride * [llength $pins] / 2}]
set placed {}
foreach pin $pins {
    lassign [lindex $slots $first] x layer width
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size [list $width 0.5] \
        -force_to_die_boundary -placed_status
    lappend placed $x
    incr first $stride
}
puts [format "pins from %.3f to %.3f um, spine centre %.3f um, one pin every %d slots" \
    [lindex $placed 0] [lindex $placed end] $centre $stride]

write_db $build/2_floorplan.odb
