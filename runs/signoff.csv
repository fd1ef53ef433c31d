name,figure,value
cc_slice,bench_reread_cycles,12
cc_slice,bench_slice_ack_rate_mps,468.74
cc_slice,bench_slice_latency_cycles,16
cc_slice,cell_area_um2,6822.08
cc_slice,core_area_um2,25018.6
cc_slice,die_area_um2,25710.2
cc_slice,excepted_endpoints,0
cc_slice,exceptions,4
cc_slice,hold_slack_ns,0.011997
cc_slice,period_ns,1.06667
cc_slice,power_mw,42.9232
cc_slice,setup_slack_ns,0.012376
cc_slice,synth_cells,37868
cc_slice,timed_endpoints,31608
cc_slice,wire_length_um,295390
cc_top,bench_ack_rate_mps,1846.1
cc_top,bench_latency_cycles,22
cc_top,bench_row3_rate_mps,468.7
cc_top,cell_area_um2,8738.41
cc_top,core_area_um2,272806
cc_top,die_area_um2,275234
cc_top,excepted_endpoints,1207
cc_top,exceptions,13
cc_top,hold_slack_ns,0.00788
cc_top,max_delays_ns,33.2
cc_top,period_ns,1.06667
cc_top,power_mw,370.565
cc_top,setup_slack_ns,0
cc_top,synth_cells,36134
cc_top,timed_endpoints,47462
cc_top,wire_length_um,937591
