# ==============================================================================
# clock_slew_limit.sdc
# cc_top constraints with a clock slew limit no tree meets
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. .. sdc cc_top.sdc]

# A 5 ps limit on the clock network is far below any ASAP7 buffer's output slew.
set_max_transition 5 -clock_path [all_clocks]
