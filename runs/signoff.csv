name,figure,value
mcr_slice,bench_copy_gap_cycles,0
mcr_slice,bench_cycles,17977
mcr_slice,bench_egress_gbps,563.3
mcr_slice,cell_area_um2,7417.92
mcr_slice,core_area_um2,18719.3
mcr_slice,die_area_um2,19323.2
mcr_slice,excepted_endpoints,0
mcr_slice,exceptions,4
mcr_slice,hold_slack_ns,0.003707
mcr_slice,period_ns,0.909
mcr_slice,power_mw,64.3004
mcr_slice,setup_slack_ns,0.025211
mcr_slice,synth_cells,30613
mcr_slice,timed_endpoints,51470
mcr_slice,wire_length_um,316752
mcr_slice-b0,bench_copy_gap_cycles,0
mcr_slice-b0,bench_cycles,17977
mcr_slice-b0,bench_egress_gbps,563.3
mcr_slice-b0,cell_area_um2,7417.92
mcr_slice-b0,core_area_um2,18719.3
mcr_slice-b0,die_area_um2,19323.2
mcr_slice-b0,excepted_endpoints,0
mcr_slice-b0,exceptions,4
mcr_slice-b0,hold_slack_ns,0.004347
mcr_slice-b0,period_ns,0.909
mcr_slice-b0,power_mw,64.3008
mcr_slice-b0,setup_slack_ns,0.024672
mcr_slice-b0,synth_cells,30007
mcr_slice-b0,timed_endpoints,51474
mcr_slice-b0,wire_length_um,317052
mcr_top,bench_copy_gap_cycles,0
mcr_top,bench_cycles,17977
mcr_top,bench_egress_gbps,563.3
mcr_top,cell_area_um2,4913.56
mcr_top,core_area_um2,193813
mcr_top,die_area_um2,196377
mcr_top,excepted_endpoints,371
mcr_top,exceptions,17
mcr_top,hold_slack_ns,0.008518
mcr_top,max_delays_ns,0.909
mcr_top,period_ns,0.909
mcr_top,power_mw,525.069
mcr_top,setup_slack_ns,0.046037
mcr_top,synth_cells,22438
mcr_top,timed_endpoints,35375
mcr_top,wire_length_um,520359
mcr_top-b0,bench_copy_gap_cycles,0
mcr_top-b0,bench_cycles,17977
mcr_top-b0,bench_egress_gbps,563.3
mcr_top-b0,cell_area_um2,4913.56
mcr_top-b0,core_area_um2,193813
mcr_top-b0,die_area_um2,196377
mcr_top-b0,excepted_endpoints,371
mcr_top-b0,exceptions,17
mcr_top-b0,hold_slack_ns,0.008518
mcr_top-b0,max_delays_ns,0.909
mcr_top-b0,period_ns,0.909
mcr_top-b0,power_mw,524.867
mcr_top-b0,setup_slack_ns,0.046037
mcr_top-b0,synth_cells,22438
mcr_top-b0,timed_endpoints,35375
mcr_top-b0,wire_length_um,520359
