# ------------------------------------------------------------------------------
# cc_slice.toml
# Sign-off configuration of the slice partition
# ------------------------------------------------------------------------------

include = ["signoff/cc_slice.limits.toml", "signoff/cc_slice_budgets.toml"]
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
stage  = "layout"
reason = "scan flops are mapped in synthesis and stitched into chains in placement order"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ack_desc[15]", "test_mode"]
reason = "descriptor bit 15 is reserved, and the slice has no test-mode logic of its own (its clock gates take scan_en)"

# ------------------------------------------------------------------------------
# Port budgets: the drive and load here, the delays of each mode in
# signoff/cc_slice_budgets.toml, which scripts/slice_budgets.py writes from the
# budget record (the port budget document, after its one rebudget)
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3.0
