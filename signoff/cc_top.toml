# ------------------------------------------------------------------------------
# cc_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include  = ["signoff/cc_top.limits.toml", "signoff/cc_top_power.toml"]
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
lib  = { slow = "build/cc_slice/views/cc_slice_ss.lib", typical = "build/cc_slice/views/cc_slice_tt.lib", fast = "build/cc_slice/views/cc_slice_ff.lib" }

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
stage  = "layout"
reason = "scan flops are mapped in synthesis and stitched into chains in placement order"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's limits
# ------------------------------------------------------------------------------

# The transmit scheduler's count sits with the egress logic, so it takes the
# egress budget.
[[timing.port]]
name     = ["ts_now"]
input_ns = [0.0, 0.48]

# HRESETn is released synchronously to fabric_clk, as AHB-Lite requires.
[[timing.port]]
name     = ["fabric_rst_n"]
input_ns = [0.0, 1.6]

[[timing.port]]
name      = ["scan_in"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_out"]
output_pct = [0.0, 50.0]

# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name     = ["ack0_valid", "ack0_desc", "ack1_valid", "ack1_desc"]
modes    = ["shift"]
input_ns = [0.0, 0.693]

[[timing.port]]
name      = ["ack0_ready", "ack1_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.693]

[[timing.port]]
name      = ["upd0_valid", "upd0_data", "upd1_valid", "upd1_data"]
modes     = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name     = ["upd0_ready", "upd1_ready"]
modes    = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
