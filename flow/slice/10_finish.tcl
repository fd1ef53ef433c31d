# ==============================================================================
# 10_finish.tcl
# cc_slice fill, final database, DEF and netlist
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
open_stage 9_route

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decaps added after routing can break spacing to wires.
# Rows next to SLVT cells need the SLVT fillers, whose implant matches.
set fillers {}
foreach cell $filler_cells { lappend fillers $cell [regsub {_L$} $cell _SL] }
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views of the layout
# ------------------------------------------------------------------------------

# Written ahead of any extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
