# ==============================================================================
# scan_chains.tcl
# cc_top scan chain stitching by placement
# ==============================================================================

source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock domain and branch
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
set branches {core_clk {} fabric_clk {}}
set domains {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    set name [$clock_net getName]
    if {![dict exists $domains $name]} { dict set domains $name [clock_port $clock_net] }
    set port [dict get $domains $name]
    if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    dict lappend flops $port $point
    dict update branches $port members { dict lappend members $name $point }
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
# Chain order and lockup latches
# ------------------------------------------------------------------------------

# A clock branch is the set of flops on one clock net, here before the tree
# is built. Branches are visited by a greedy walk from the given point: the
# branch that holds the flop nearest the walk comes next, its flops in
# nearest-neighbour order. Each branch is a list of points {x y instance}.
proc branch_order {branches x y} {
    set order {}
    while {[llength $branches]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach branch $branches {
            foreach point $branch {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        set flops [nearest_order [lindex $branches $best] $x $y]
        set branches [lreplace $branches $best $best]
        lappend order $flops
        set box [[lindex $flops end] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $order
}

# DLL* is on the dont-use list, which binds only the resizer.
set lockup_cell   DLLx1_ASAP7_75t_L
set lockup_master [[ord::get_db] findMaster $lockup_cell]
if {$lockup_master eq "NULL"} { error "no master $lockup_cell" }

proc insert_lockup {name clock_net input_net x y} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $::lockup_master $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $input_net
    [$latch findITerm Q] connect $output_net
    $latch setLocation [expr {int($x)}] [expr {int($y)}]
    $latch setPlacementStatus PLACED
    return $output_net
}

# Links the branches in order as link_flops does, and returns the chain's
# last net and its latch count. The latch is open while its clock is low, so
# it holds the launched bit until the falling edge. Every branch after the
# first gets a lockup latch clocked with the branch before it and placed
# beside that branch's last flop. A launch {clock_net x y} puts a latch ahead
# of the first branch too.
proc link_branches {chain branches net launch} {
    set block [ord::get_db_block]
    set index 0
    set latches 0
    foreach branch $branches {
        if {[llength $launch]} {
            lassign $launch clock_net x y
            set net [insert_lockup scan_lockup_${chain}_[incr latches] $clock_net $net $x $y]
        }
        foreach inst $branch {
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_link_${chain}_$index]
                $qn connect $net
            }
            incr index
        }
        set box [$inst getBBox]
        set launch [list [[$inst findITerm CLK] getNet] [$box xMax] [$box yMin]]
    }
    return [list $net $latches]
}

# ------------------------------------------------------------------------------
# Core chains 0 to 14
# ------------------------------------------------------------------------------

# Each chain takes an equal share of the core flops, bottom up, and puts them
# after its last slice chain, ahead of the AND gate by which the RTL opens the
# scan_out port with scan_en. Every slice scan_in pin then keeps the driver
# that the RTL gives it (a scan_in port or the previous slice chain), so the
# proofs against the RTL and the synthesised netlist pair the slice inputs in
# functional mode.
#
# Shares are filled by height from whole branches and from the single flops
# of branches larger than a share (the free core_clk flops). A branch that
# does not fit in what is left of a share waits for the next chain, and one
# is cut only when nothing else fills the share.
set core_count [llength [dict get $flops core_clk]]
set share [expr {($core_count + 14) / 15}]
set items {}
dict for {name points} [dict get $branches core_clk] {
    if {[llength $points] > $share} {
        foreach point $points { lappend items [list [lindex $point 1] $name [list $point]] }
    } else {
        set height [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        lappend items [list $height $name $points]
    }
}
set items [lsort -real -index 0 $items]

# The slice chain ahead of the top flops is a branch of its own, behind the
# slice's core_clk pin, so its latch takes the net of that pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($slice_halo * $dbu)}]
set lockup_count 0
for {set chain 0} {$chain < 15} {incr chain} {
    set first_global [expr {$chain < 11 ? 4 * $chain : 44 + 5 * ($chain - 11)}]
    set last_global  [expr {$first_global + ($chain < 11 ? 3 : 4)}]
    set slice [$block findInst u_slice[expr {$last_global / 8}]]
    set slice_pin [$slice findITerm "scan_out\[[expr {$last_global % 8}]\]"]
    set out_net [$slice_pin getNet]

    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set ports [$out_net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
        error "scan chain $chain: slice chain $last_global drives [llength $loads] pins and [llength $ports] ports"
    }

    # Share
    set left [expr {min($share, $core_count - $chain * $share)}]
    set group {}
    set rest {}
    foreach item $items {
        lassign $item height name points
        if {[llength $points] <= $left} {
            dict lappend group $name {*}$points
            incr left -[llength $points]
        } else {
            lappend rest $item
        }
    }
    if {$left > 0} {
        if {![llength $rest]} { error "scan chain $chain: $left core flops short" }
        lassign [lindex $rest 0] height name points
        set points [lsort -integer -index 1 $points]
        dict lappend group $name {*}[lrange $points 0 [expr {$left - 1}]]
        lset rest 0 [list $height $name [lrange $points $left end]]
        puts "scan chain $chain: branch $name cut, $left flops taken"
    }
    set items $rest

    # Order and links
    lassign [$slice_pin getAvgXY] found x y
    if {!$found} { error "[$slice getName]/[[$slice_pin getMTerm] getName] has no location" }
    set box [$slice getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set lockup_x [expr {[$box xMax] + $halo}]
    } else {
        set lockup_x [expr {[$box xMin] - $halo - [$lockup_master getWidth]}]
    }
    set launch [list [[$slice findITerm core_clk] getNet] $lockup_x $y]
    set order [branch_order [dict values $group] $x $y]
    if {[llength $loads] == 1} {
        set port_gate [lindex $loads 0]
        $port_gate disconnect
        lassign [link_branches $chain $order $out_net $launch] last_net latches
        $port_gate connect $last_net
    } else {
        set port [lindex $ports 0]
        $port disconnect
        lassign [link_branches $chain $order $out_net $launch] last_net latches
        drive_scan_out $port $last_net
    }
    incr lockup_count $latches
    set count [llength [concat {*}$order]]
    puts "scan chain $chain: $count top flops after slice chain $last_global, branches [llength $order],\
          lockup latches $latches"
}
if {[llength $items]} { error "[llength $items] core flop groups left after chain 14" }

# ------------------------------------------------------------------------------
# Fabric chain 15
# ------------------------------------------------------------------------------

set in_port [$block findBTerm "scan_in\[15\]"]
lassign [port_location $in_port] x y
set order [branch_order [dict values [dict get $branches fabric_clk]] $x $y]
lassign [link_branches 15 $order [scan_in_net $in_port] {}] last_net latches
drive_scan_out [$block findBTerm "scan_out\[15\]"] $last_net
incr lockup_count $latches
puts "scan chain 15: [llength [concat {*}$order]] fabric flops, branches [llength $order], lockup latches $latches"
puts "scan lockup latches: $lockup_count $lockup_cell"
