# balance_trial.tcl: trial of record top_route_23, section 3 (setup in
# balance_common.tcl). The first trial ran it without the four lines from
# isolate_block_pins to the second "show", and with the steps of settings.tcl;
# the second with them and STEPS="ss 24.5 ff 14.2".
source [file dirname [info script]]/balance_common.tcl
set steps $slice_delay_steps
if {[info exists ::env(STEPS)]} { set steps $::env(STEPS) }
show before
isolate_block_pins $slice_pins $slice_delay_buffer core_clk_block_isolate
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
show isolated
balance_block_pins core_clk $slice_corners $slice_pins $slice_delay_buffer $slice_delay_rounds \
    $slice_pin_tolerance $steps $slice_delay_limit $slice_delay_gain core_clk_block_delay \
    {detailed_placement -max_displacement $displacement; estimate_parasitics -placement}
show after
puts "steps measured: $::block_pin_steps"
