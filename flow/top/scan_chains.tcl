# ==============================================================================
# scan_chains.tcl
# cc_top scan chain stitching by placement
# ==============================================================================

source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

# A flop's domain is the clock port reached backwards through clock gates,
# buffers and inverters.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {core_clk {} fabric_clk {}}
set domains {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $domains $name]} { dict set domains $name [clock_port $clock_net] }
    set port [dict get $domains $name]
    if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    set box [$inst getBBox]
    dict lappend flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
puts "scan flops: [llength [dict get $flops core_clk]] core_clk, [llength [dict get $flops fabric_clk]] fabric_clk"

# ------------------------------------------------------------------------------
# Tie net off the SI pins
# ------------------------------------------------------------------------------

# Synthesis ties every SI low through one shared cell, whose net also drives
# scan_out[15]. Only the SI pins and the port leave it.
set first_flop [lindex [dict get $flops core_clk] 0 2]
set tie_net [[$first_flop findITerm SI] getNet]
foreach iterm [$tie_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
        && [string match ${scan_flop_prefix}* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
    }
}
foreach bterm [$tie_net getBTerms] { $bterm disconnect }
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
# Chain order
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core chains 0 to 14
# ------------------------------------------------------------------------------

# Each chain takes an equal share of the core flops, cut from the bottom up,
# and puts them after its last slice chain, ahead of the AND gate by which
# the RTL opens the scan_out port with scan_en. Every slice scan_in pin then keeps the driver that the RTL gives it
# (a scan_in port or the previous slice chain), so the proofs against the RTL
# and the synthesised netlist pair the slice inputs in functional mode.
set core [lsort -integer -index 1 [dict get $flops core_clk]]
set share [expr {([llength $core] + 14) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set first_global [expr {$chain < 11 ? 4 * $chain : 44 + 5 * ($chain - 11)}]
    set last_global  [expr {$first_global + ($chain < 11 ? 3 : 4)}]
    set slice [$block findInst u_slice[expr {$last_global / 8}]]
    set out_net [[$slice findITerm "scan_out\[[expr {$last_global % 8}]\]"] getNet]

    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set ports [$out_net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
        error "scan chain $chain: slice chain $last_global drives [llength $loads] pins and [llength $ports] ports"
    }

    set group [lrange $core [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    lassign [net_location $out_net] x y
    set order [nearest_order $group $x $y]
    if {[llength $loads] == 1} {
        set port_gate [lindex $loads 0]
        $port_gate disconnect
        $port_gate connect [link_flops $chain $order $out_net]
    } else {
        set port [lindex $ports 0]
        $port disconnect
        drive_scan_out $port [link_flops $chain $order $out_net]
    }
    puts "scan chain $chain: [llength $order] top flops after slice chain $last_global"
}

# ------------------------------------------------------------------------------
# Fabric chain 15
# ------------------------------------------------------------------------------

set in_port [$block findBTerm "scan_in\[15\]"]
lassign [port_location $in_port] x y
set order [nearest_order [dict get $flops fabric_clk] $x $y]
set out_port [$block findBTerm "scan_out\[15\]"]
drive_scan_out $out_port [link_flops 15 $order [scan_in_net $in_port]]
puts "scan chain 15: [llength $order] fabric flops"
