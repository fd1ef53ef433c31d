# ==============================================================================
# cc_slice.sdc
# cc_slice constraints in ps and fF
# ==============================================================================

# Mode comes from SIGNOFF_MODE, else from a slice_mode set before reading.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set slice_mode $::env(SIGNOFF_MODE)
} elseif {![info exists slice_mode]} {
    set slice_mode func
}

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

set core_period [dict get {func 1066.67 shift 10000.0} $slice_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {$slice_mode eq "func"} {
    # Functional mode: scan shift and test mode are off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: every flop shifts and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, which stands in at the slow and fast
# corners, so their delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
source [file join [file dirname [file normalize [info script]]] cc_slice_budgets.tcl]
