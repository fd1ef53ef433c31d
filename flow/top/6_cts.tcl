# ==============================================================================
# 6_cts.tcl
# cc_top clock trees and post-tree timing repair
# ==============================================================================

source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/5_detail.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
    -clock ${min_clock_layer}-${max_routing_layer}
release_scan_case

# Cells are mirrored in database order (mirror.tcl).
source $::env(FLOW_DIR)/common/mirror.tcl
mirror_cells

set block [ord::get_db_block]
set displacement [list $cts_displacement $cts_displacement]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every SRAM sits inside a slice, so the slices must be the only blocks here.
set slices 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        error "[$inst getName]: SRAM $master at the top"
    }
    if {[[$inst getMaster] isBlock]} {
        if {$master ne $slice_name} { error "[$inst getName]: unexpected block $master" }
        incr slices
    }
}
if {$slices != $slice_count} {
    error "$slices slices found, $slice_count expected"
}
puts "blocks: $slices $slice_name, no SRAM at the top"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# A slice view written from a slice with its own tree carries the tree's
# insertion delay, and the slice pin is balanced with it counted. A view from
# a placed slice has no tree: its clock pin carries the whole clock net
# (hundreds of fF) and a meaningless insertion delay. Such a slice is then
# balanced as a plain sink behind a buffer of its own beside the pin, which
# keeps that load off the tree's shared buffers.
set pin_cap 0.0
foreach pin [get_lib_pins */$slice_name/core_clk] {
    set pin_cap [expr {max($pin_cap, [get_property $pin capacitance])}]
}
set insertion {}
if {$pin_cap > $slice_tree_cap_limit} {
    set insertion -no_insertion_delay
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_name} { continue }
        set pin [$inst findITerm core_clk]
        lassign [$pin getAvgXY] found x y
        set name [$inst getName]
        insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $name/core_clk] -buffer_name ${name}_clock_driver \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
puts [format "slice clock pin: %.1f fF, insertion delay %s" $pin_cap \
    [expr {$insertion eq "" ? "counted" : "not counted, own drivers (no slice tree)"}]]

# Non-default rules are left off: with them, repair_timing after the tree
# stops with ODB-0445.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -clustering_unbalance_ratio $cts_unbalance_ratio -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$insertion
report_cts -out_file $reports/6_cts.rpt
detailed_placement -max_displacement $displacement

# ------------------------------------------------------------------------------
# Branch and block balance
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The free registers are brought level with the gated ones first, then each
# gated branch that is still early with the free registers.
source $::env(FLOW_DIR)/common/clock_balance.tcl
source $::env(FLOW_DIR)/common/block_pins.tcl
delay_register_tree core_clk ss $gate_delay_buffer $tree_delay_rounds $gate_delay_tolerance
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
    balance_gated_branches $clock ss $gate_delay_buffer $gate_delay_rounds $gate_delay_tolerance
}
estimate_parasitics -placement

# The tree reaches the slices of the south rows up to 110 ps before those of
# the north rows. Delay buffers ahead of the early pins bring them level at
# both corners. Each pin first gets a buffer of its own, so that its arrival
# then grows by one delay a buffer (isolate_block_pins). Each change is
# legalized before it is measured, so that the later legalization moves no
# delay buffer.
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} { lappend slice_pins [$inst getName]/core_clk }
}
isolate_block_pins $slice_pins $slice_delay_buffer core_clk_block_isolate
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
balance_block_pins core_clk $slice_corners $slice_pins $slice_delay_buffer $slice_delay_rounds \
    $slice_pin_tolerance $slice_delay_steps $slice_delay_limit $slice_delay_gain core_clk_block_delay \
    {detailed_placement -max_displacement $displacement; estimate_parasitics -placement}

# The lockup latch behind each slice chain takes its clock from the slice's
# clock pin, so that it closes the slice's own tree delay before the slice's
# last flop launches. On a register leaf of the tree it needed hold buffers.
# The latch's input is traced back through the buffers that repair put in.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} { continue }
    set driver [net_driver [[$inst findITerm D] getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $slice_name} { continue }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$driver findITerm core_clk] getNet]
    incr moved
}
puts "lockup latches behind slice chains: $moved moved to their slice's clock pin"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest the mean arrival of the
# built tree, which the SDC picks as it is read, so it is read once the tree
# and its balance buffers stand. Read before the balance, it kept a register
# that the balance moved away from the mean.
set ::clock_tree_built 1
read_sdc $::env(ROOT_DIR)/sdc/cc_top.sdc
release_scan_case
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_step {step} {
    global reports
    puts "after $step"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/6_${step}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1 > $reports/6_${step}_hold.rpt
}

report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_clock_latency.rpt
report_step tree

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
report_step setup

# Hold cells land mostly on the budgeted pins and on the slice outputs into
# the row stations. The budget stays above the default 20% of the instances
# as a bound, since before the chains were ordered by clock branch the stage
# needed 14,207 (run top_route_6).
# The slice clock pins get slice_hold_extra more hold uncertainty for the
# repair (hold_extra_set in load.tcl, which keeps their setup uncertainty):
# flat timing read hold at the slice pins 12.5 ps worse than the top does on
# the slice's views (run top_route_13: -4.50 ps flat at FF into
# u_slice5/u_issue.port_desc[68], +7.96 ps at u_slice5/ack_desc[68] in the
# top's sign-off).
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement
report_step hold

# Repair and legalization move the slice clock arrivals by a few ps. The
# balance runs again from there, with the buffer delays that it measured,
# and adds or takes back only buffers of its own.
balance_block_pins core_clk $slice_corners $slice_pins $slice_delay_buffer $slice_delay_rounds \
    $slice_pin_tolerance $::block_pin_steps $slice_delay_limit $slice_delay_gain core_clk_block_trim \
    {detailed_placement -max_displacement $displacement; estimate_parasitics -placement}
check_placement -verbose
check_block_pins core_clk $slice_corners $slice_pins $slice_spread_limit tree

global_connect
write_db $build/6_cts.odb
