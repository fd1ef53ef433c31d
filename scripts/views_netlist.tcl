# ==============================================================================
# views_netlist.tcl
# Hand-off netlist without physical-only cells
# ==============================================================================

# Filler, decap and tap cells have no function and no Liberty view.
read_db $::env(VIEW_DB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(VIEW_NETLIST)
