# ==============================================================================
# 7_cts.tcl
# cc_slice clock tree and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 5_detail_place

# Cells are mirrored in database order (mirror.tcl).
source $::env(FLOW_DIR)/common/mirror.tcl
mirror_cells
read_constraints
release_scan_case

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
release_scan_case
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Slow clock pins
# ------------------------------------------------------------------------------

# The tree builder can leave a leaf net across 110 um of the slice (a rebuild
# at new port budgets put six init_ssthresh registers 70 um from their leaf
# buffer at 79 ps on placement estimates, and 82 ps at TT in sign-off against
# 60 ps). The register pins over the limit at SS get buffers of their own,
# one for each clock_pin_group square they sit in.
source $::env(FLOW_DIR)/common/clock_balance.tcl
set slow [slow_clock_sinks $clock_pin_slew]
puts "clock pins over $clock_pin_slew ps at SS: [dict size $slow] nets,\
    [buffer_clock_sinks $slow $cts_buffer clock_slew $clock_pin_group] buffers"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated branches against the free registers
# ------------------------------------------------------------------------------

# The tree builder balances each clock gate's input against the free
# registers, so the registers behind a gate come out ahead of the free ones by
# up to 60 ps, more than port registers may differ from their mean. Buffers
# ahead of the gates' clock pins bring their branches level.
balance_gated_branches core_clk $setup_corner $sram_clock_buffer $gate_delay_rounds $gate_delay_tolerance

# ------------------------------------------------------------------------------
# SRAM clock delay
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on the tree of the clock gates, well ahead of
# the registers. Buffers in front of each SRAM clock pin bring it to a set
# lead on the registers' mean arrival, which keeps hold at the SRAM inputs
# without much cost to the writes.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set target [expr {[mean_clock_arrival core_clk $setup_corner] - $sram_clock_lead}]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [get_pins "[$inst getName]/$sram_clock_pin"]
    set box [[$inst findITerm $sram_clock_pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set before [clock_latency $pin core_clk $setup_corner]
    for {set step 0} {$step < $sram_clock_steps} {incr step} {
        if {[clock_latency $pin core_clk $setup_corner] >= $target} { break }
        insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets -of_objects $pin] \
            -load_pins $pin -location $location -buffer_name sram_clock_${index}_$step
        estimate_parasitics -placement
    }
    puts [format "%s clock %.1f ps, %d buffers, now %.1f ps against %.1f ps" [$inst getName] \
        $before $step [clock_latency $pin core_clk $setup_corner] $target]
    incr index
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_clock_nets
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_iterations $repair_iterations
report_worst_slack -max
report_tns -max

# Hold buffers are LVT, and the delay cells are freed for them.
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

save_stage 7_cts
