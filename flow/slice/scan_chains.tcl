# ==============================================================================
# scan_chains.tcl
# cc_slice scan chain stitching by placement
# ==============================================================================

source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$chain_count == 0} { error "no scan_in ports" }

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
puts "scan flops: [llength $flops] in $chain_count chains"

# ------------------------------------------------------------------------------
# Tie cell off the scan pins
# ------------------------------------------------------------------------------

# Synthesis ties every SI low through one shared cell, which also drives the
# scan_out ports (through port buffers) and constant inputs of the logic. The
# SI pins and the scan_out ports leave it.
set tie_net [[[lindex $flops 0 2] findITerm SI] getNet]
foreach bterm [$tie_net getBTerms] { $bterm disconnect }
foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ${scan_flop_prefix}* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        continue
    }
    if {![$iterm isInputSignal] || ![string match BUF* $master]} { continue }
    set out_net [[$inst findITerm Y] getNet]
    set out_ports [lmap bterm [$out_net getBTerms] {$bterm getName}]
    if {[llength $out_ports] == 1 && [string match scan_out* $out_ports] && [llength [$out_net getITerms]] == 1} {
        [lindex [$out_net getBTerms] 0] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
}
set tie_loads 0
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} { incr tie_loads }
}
puts "tie net [$tie_net getName]: $tie_loads loads left"
if {$tie_loads == 0} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
} else {
    $tie_net rename tie_low
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each chain takes a horizontal band of flops of equal count, bottom up,
# starts at the flop nearest its scan_in pin and ends on scan_out through a
# buffer of its own.
set sorted [lsort -integer -index 1 $flops]
set share [expr {([llength $sorted] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan ports of chain $chain missing" }
    set group [lrange $sorted [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    lassign [port_location $in_port] x y
    set order [nearest_order $group $x $y]
    drive_scan_out $out_port [link_flops $chain $order [scan_in_net $in_port]]
    puts "scan chain $chain: [llength $order] flops"
}
