# ------------------------------------------------------------------------------
# cc_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include  = "signoff/cc_top.limits.toml"
design   = "designs/cc_top.json"
patience = 4

[files]
synth = "build/cc_top/1_synth.v"
odb   = "build/cc_top/final.odb"
gds   = "build/cc_top/final.gds"

# ------------------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "cc_slice"
lef  = "build/cc_slice/views/cc_slice.lef"
gds  = "build/cc_slice/final.gds"
lib  = { slow = "build/cc_slice/views/cc_slice_SS.lib", typical = "build/cc_slice/views/cc_slice_TT.lib", fast = "build/cc_slice/views/cc_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/cc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["sdc/cc_top.sdc"]
vars = { MODE = "shift" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops are mapped in synthesis and stitched into chains in placement order"
