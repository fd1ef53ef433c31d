# ------------------------------------------------------------------------------
# cc_slice.toml
# Sign-off configuration of the slice partition
# ------------------------------------------------------------------------------

include = "signoff/cc_slice.limits.toml"
design  = "designs/cc_slice.json"

[files]
synth = "build/cc_slice/1_synth.v"
odb   = "build/cc_slice/final.odb"
gds   = "build/cc_slice/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/cc_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["sdc/cc_slice.sdc"]
vars = { MODE = "shift" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops are mapped in synthesis and stitched into chains in placement order"
