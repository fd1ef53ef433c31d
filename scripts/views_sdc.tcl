# ==============================================================================
# views_sdc.tcl
# Resolved hand-off SDC of one level and mode
# ==============================================================================

source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count 4

set level $::env(VIEW_LEVEL)
set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        if {$level eq "cc_top" && [string match *fakeram* $lib]} { continue }
        read_liberty -corner $corner $lib
    }
    if {$level eq "cc_top"} {
        read_liberty -corner $corner $views/cc_slice/cc_slice_$corner.lib
    }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

read_db $::env(VIEW_DB)
foreach corner $corners {
    read_spef -corner $corner $views/$level/${level}_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The slice SDC takes its mode from SIGNOFF_MODE and the top SDC from ::MODE,
# so both are set. The port budgets count from the built tree, as in the
# report stages of both levels.
set ::env(SIGNOFF_MODE) $mode
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(ROOT_DIR)/sdc/$level.sdc
set_propagated_clock [all_clocks]

set sdc $views/$level/${level}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc

# The fast corner reads the SRAMs' one view under a renamed library, which
# no reader of the views has. Its derate lines are dropped, and the lines on
# the kit's own library name remain.
set handle [open $sdc]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set handle [open $sdc w]
foreach line $lines {
    if {![regexp {get_lib_cells \{fakeram_\w+_ff/} $line]} { puts $handle $line }
}
close $handle
