# ==============================================================================
# slice_shell.tcl
# Provisional cc_slice outline with port registers
# ==============================================================================
# The slice outline, pins and supply straps follow the slice floorplan, and
# every port has one register beside its pin (inputs registered, outputs from
# a flip-flop), so the abstract carries setup and clock-to-output arcs.

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set out_dir $::env(BUILD_DIR)/provisional
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Shell netlist
# ------------------------------------------------------------------------------

set slice_ports {
    core_clk 1 input    rst_n 1 input
    ack_valid 1 input   ack_desc 160 input   ack_credit 1 output
    upd_valid 1 output  upd_data 96 output   upd_credit 1 input
    cfg_mss 14 input    cfg_mss_recip 23 input   cfg_mss_sq 27 input
    cfg_init_cwnd 16 input   cfg_init_ssthresh 24 input
    cfg_rto_init 16 input    cfg_rto_min 16 input    cfg_rto_max 16 input
    evt_ack 1 output    evt_rxt 1 output     evt_timeout 1 output
    scan_en 1 input     test_mode 1 input
    scan_in 8 input     scan_out 8 output
}
set flop DFFHQNx1_ASAP7_75t_L
set unregistered {core_clk scan_en test_mode}

set netlist [open $out_dir/cc_slice_shell.v w]
set declarations {}
set body {}
set index 0
foreach {name width direction} $slice_ports {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name"
    if {$name in $unregistered} { continue }
    for {set bit 0} {$bit < $width} {incr bit} {
        set signal [expr {$width > 1 ? "$name\[$bit\]" : $name}]
        if {$direction eq "input"} {
            append body "  $flop port_reg_$index (.CLK(core_clk), .D($signal), .QN());\n"
        } else {
            append body "  $flop port_reg_$index (.CLK(core_clk), .D(tie_low), .QN($signal));\n"
        }
        incr index
    }
}
puts $netlist "module $slice_name ("
puts $netlist [join $declarations ",\n"]
puts $netlist ");"
puts $netlist "  wire tie_low;"
puts $netlist "  [lindex $tie_low 0] tie_cell (.[lindex $tie_low 1](tie_low));"
puts -nonewline $netlist $body
puts $netlist "endmodule"
close $netlist

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libs ss] {
    if {![string match *fakeram* $lib]} { read_liberty $lib }
}
read_verilog $out_dir/cc_slice_shell.v
link_design $slice_name

# ------------------------------------------------------------------------------
# Outline, tracks and pins
# ------------------------------------------------------------------------------

set margin 1.08
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $slice_width_plan $slice_height_plan] \
    -core_area [list $margin $margin [expr {$slice_width_plan - $margin}] [expr {$slice_height_plan - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set_io_pin_constraint -region right:* -pin_names [get_ports *]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid slice -layers {M1 M5}
add_pdn_connect -grid slice -layers {M5 M6}
pdngen
global_connect

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

set_thread_count $thread_count
global_placement -density 0.3 -skip_initial_place
detailed_placement
check_placement

write_db $out_dir/cc_slice.odb
write_verilog $out_dir/cc_slice_shell_placed.v
