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

# The DLLx1 cells are placed by the stitching in stage 4, not by synthesis.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at the hops of a chain between clock branches, open while the launching clock is low, each driving only the SI pin of the next flop"

# ------------------------------------------------------------------------------
# Bench runs beyond the design file
# ------------------------------------------------------------------------------

# The design file holds twelve runs of the top bench, the most it may list,
# so the egress stall run is listed here.
[[extra_bench]]
top      = "cc_top_tb"
files    = ["tb/cc_top_tb.sv"]
plusargs = ["+test=egress_stall"]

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

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ack0_desc[14]", "ack1_desc[14]"]
reason = "descriptor bit 14 is reserved (specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register window is 4 KB and ahb_haddr[31:12] is ignored (specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "not used: every transfer is served as a single transfer (interface, section 4)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is NONSEQ or SEQ exactly when HTRANS[1] is set, so bit 0 (BUSY against IDLE, SEQ against NONSEQ) changes nothing for a slave that serves single transfers"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Specification, section 6.2 and 6.3: toggles and levels between the AHB
# unit and the core side pass two-stage synchronisers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cfg_ack", "u_ahb_regs.cfg_request", "u_ahb_regs.cfg_valid", "u_ahb_regs.read_request", "u_counters.read_ack"]
reason = "configuration and counter-read toggles and the configuration valid level, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_ahb_regs.u_core_reset_sync.stage", "u_core_reset_sync.stage"]
modes  = ["func"]
reason = "core_rst_n is asynchronous and reaches only its two-stage synchronisers in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_ahb_regs.core_ready", "u_ahb_regs.fabric_ready"]
reason = "each side's ready flip-flop, low in reset, reaches the other domain only through a two-stage synchroniser"

# The SDC times the scan inputs' setup in shift mode only, which makes them
# asynchronous inputs in functional mode.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data held by the tester; functional mode holds scan_en low, so no flop takes it"

# Held registers, stable while the synchronised toggle that qualifies them
# travels to the other side.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cfg_transfer"]
to     = ["u_ahb_regs.cfg"]
reason = "transfer register held from the request toggle until the acknowledge returns; the core copies it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.read_select"]
to     = ["u_counters.select_core"]
reason = "counter selection held from the read request toggle until the acknowledge returns; the core takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.read_data", "u_counters.read_valid"]
to     = ["u_ahb_regs.counter_value", "u_ahb_regs.counter_valid"]
reason = "counter value and valid flag change only with the acknowledge toggle, in core reset too, and are held until the next request; the AHB unit takes them on the synchronised acknowledge"

# A fault planted in a copy of the project: scan_in[0] reaches the ingress
# descriptor in functional mode. The top bench drives scan_in with a pattern
# while scan_en is low (the ground for the functional-mode scan_in setup
# exception in the SDC), and must fail on it.
[[fault]]
patch = "tests/faults/scan_in_leak.patch"
fails = "bench"

# A fault planted in a copy of the project: the gate ahead of each core
# chain's scan_out pin is a NAND. The top bench checks that the pins read 0
# in functional mode (the ground for setting no functional-mode exception on
# them in the SDC), and must fail on it.
[[fault]]
patch = "tests/faults/scan_out_nand.patch"
fails = "bench"

# A fault planted in a copy of the project: row 2 bypasses the north spine
# stage. The top bench's latency run holds each row to its pin-to-pin latency
# and must fail on it.
[[fault]]
patch = "tests/faults/row2_near.patch"
fails = "bench:run/test=latency"

# A fault planted in a copy of the project: the leaf index nets of the
# scoreboard's first-hole search are undriven. Two-state simulation reads them
# as 0, so only the four-state traffic check sees them, as x on the update
# data.
[[fault]]
patch   = "tests/faults/index_leaf_undriven.patch"
command = "make test-xcheck"
says    = "XCHECK FAIL upd0_data unknown"
