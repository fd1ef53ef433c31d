# balance_probe.tcl: trial of record top_route_23, section 3 (setup in balance_common.tcl)
source [file dirname [info script]]/balance_common.tcl
# Per-pin delay of the first, second and third buffer, one pin at a time
set base [show base]
foreach pin $slice_pins {
    set names {}
    set prev $base
    for {set k 1} {$k <= 3} {incr k} {
        lappend names [block_pin_add_buffer $pin $slice_delay_buffer probe_[incr serial]]
        detailed_placement -max_displacement $displacement
        estimate_parasitics -placement
        set a [block_pin_arrivals core_clk {ss ff} $slice_pins]
        set others {}
        foreach other $slice_pins {
            if {$other eq $pin} continue
            lappend others [format %.1f [expr {[dict get $a ss $other] - [dict get $prev ss $other]}]]
        }
        puts [format "probe %s buffer %d: ss +%.1f ff +%.1f; others ss %s" $pin $k \
            [expr {[dict get $a ss $pin] - [dict get $prev ss $pin]}] [expr {[dict get $a ff $pin] - [dict get $prev ff $pin]}] $others]
        set prev $a
    }
    foreach name [lreverse $names] { block_pin_remove_buffer $name }
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
    set a [block_pin_arrivals core_clk {ss ff} $slice_pins]
    puts [format "probe %s removed: ss %+.1f ff %+.1f from base" $pin \
        [expr {[dict get $a ss $pin] - [dict get $base ss $pin]}] [expr {[dict get $a ff $pin] - [dict get $base ff $pin]}]]
}
