# ==============================================================================
# scan_shift_netlist.tcl
# Gate-level netlist of a database for the scan shift
# ==============================================================================

foreach name {SCAN_DB SCAN_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file isfile $::env(SCAN_DB)]} { error "no database $::env(SCAN_DB)" }

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(SCAN_DB) holds no block" }

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog $::env(SCAN_NETLIST)
puts "netlist of [$block getName]: [llength [$block getInsts]] instances in $::env(SCAN_NETLIST)"
