# ==============================================================================
# slice_netlist.tcl
# cc_slice netlist without physical-only cells
# ==============================================================================

# The gate simulation of the top takes this netlist as the slice's model.
# Filler and tap cells have no function and no Liberty view, so they are left
# out of it.
read_db $::env(SLICE_ODB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(SLICE_VIEWS)/cc_slice.v
