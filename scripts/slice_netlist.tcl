# ==============================================================================
# slice_netlist.tcl
# cc_slice netlist without physical-only cells
# ==============================================================================

# Filler and tap cells have no function and no Liberty view, so the hand-off
# netlist leaves them out.
read_db $::env(SLICE_ODB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(SLICE_VIEWS)/cc_slice.v
