# ==============================================================================
# balance_common.tcl
# Trial setup for the slice clock balance of record top_route_23, section 3
# ==============================================================================
# Loads pre_balance.odb from BUILD_DIR: the first 104 lines of the top's tree
# stage (flow/top/6_cts.tcl at e48a534, up to its slice clock balance) run on
# the 5_detail.odb of run top_route_23, followed by
# "write_db $build/pre_balance.odb". Run from the project
# root with the tree stage's environment (FLOW_DIR, BUILD_DIR, ROOT_DIR,
# SLICE_VIEWS):
#   openroad -no_init -no_splash -exit -threads 4 runs/cc_top/trials/balance_probe.tcl
source $::env(FLOW_DIR)/top/load.tcl
read_physical_views
load_stage $build/pre_balance.odb
set_dont_use $top_dont_use
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
    -clock ${min_clock_layer}-${max_routing_layer}
release_scan_case
set block [ord::get_db_block]
set displacement [list $cts_displacement $cts_displacement]
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clock_balance.tcl
source $::env(FLOW_DIR)/common/block_pins.tcl
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} { lappend slice_pins [$inst getName]/core_clk }
}
proc show {tag} {
    global slice_pins
    set a [block_pin_arrivals core_clk {ss ff} $slice_pins]
    foreach pin $slice_pins {
        puts [format "%s %-20s ss %.1f ff %.1f" $tag $pin [dict get $a ss $pin] [dict get $a ff $pin]]
    }
    return $a
}
