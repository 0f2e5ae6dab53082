name,figure,value
txbf,bench_group_cycles,858.3
txbf,bench_lanes,3
txbf,bench_sounding_cycles,110596
txbf,bench_sounding_total_cycles,126520
txbf,cell_area_um2,20453.9
txbf,core_area_um2,54337.7
txbf,die_area_um2,56872.7
txbf,excepted_endpoints,0
txbf,exceptions,2
txbf,group_cycles_times_lanes,2574.9
txbf,hold_slack_ns,0.008648
txbf,period_ns,0.941
txbf,power_mw,79.602
txbf,setup_slack_ns,0.027772
txbf,sounding_overhead_cycles,-21404
txbf,synth_cells,102485
txbf,timed_endpoints,105920
txbf,wire_length_um,1.23858e+06
txbf_1.1,bench_group_cycles,858.3
txbf_1.1,bench_lanes,3
txbf_1.1,bench_sounding_cycles,110596
txbf_1.1,bench_sounding_total_cycles,126520
txbf_1.1,cell_area_um2,20454.9
txbf_1.1,core_area_um2,54337.7
txbf_1.1,die_area_um2,56872.7
txbf_1.1,excepted_endpoints,0
txbf_1.1,exceptions,2
txbf_1.1,group_cycles_times_lanes,2574.9
txbf_1.1,hold_slack_ns,0.008648
txbf_1.1,period_ns,0.941
txbf_1.1,power_mw,79.6021
txbf_1.1,setup_slack_ns,0.027772
txbf_1.1,sounding_overhead_cycles,-21404
txbf_1.1,synth_cells,102909
txbf_1.1,timed_endpoints,105920
txbf_1.1,wire_length_um,1.23861e+06
txbf_1.2,bench_group_cycles,858.3
txbf_1.2,bench_lanes,3
txbf_1.2,bench_sounding_cycles,110596
txbf_1.2,bench_sounding_total_cycles,126520
txbf_1.2,cell_area_um2,19454.8
txbf_1.2,core_area_um2,54337.7
txbf_1.2,die_area_um2,56872.7
txbf_1.2,excepted_endpoints,0
txbf_1.2,exceptions,2
txbf_1.2,group_cycles_times_lanes,2574.9
txbf_1.2,hold_slack_ns,0.001909
txbf_1.2,period_ns,0.941
txbf_1.2,power_mw,56.2856
txbf_1.2,setup_slack_ns,0.021865
txbf_1.2,sounding_overhead_cycles,-21404
txbf_1.2,synth_cells,102354
txbf_1.2,timed_endpoints,105936
txbf_1.2,wire_length_um,1.20898e+06
txbf_1.3,bench_group_cycles,858.3
txbf_1.3,bench_lanes,3
txbf_1.3,bench_sounding_cycles,110596
txbf_1.3,bench_sounding_total_cycles,126520
txbf_1.3,cell_area_um2,19607.6
txbf_1.3,core_area_um2,54337.7
txbf_1.3,die_area_um2,56872.7
txbf_1.3,excepted_endpoints,0
txbf_1.3,exceptions,2
txbf_1.3,group_cycles_times_lanes,2574.9
txbf_1.3,hold_slack_ns,0.002648
txbf_1.3,period_ns,0.833
txbf_1.3,power_mw,60.3223
txbf_1.3,setup_slack_ns,0.010864
txbf_1.3,sounding_overhead_cycles,-21404
txbf_1.3,synth_cells,103753
txbf_1.3,timed_endpoints,105936
txbf_1.3,wire_length_um,1.21565e+06
txbf_1.4,bench_group_cycles,858.3
txbf_1.4,bench_lanes,3
txbf_1.4,bench_sounding_cycles,110596
txbf_1.4,bench_sounding_total_cycles,126520
txbf_1.4,cell_area_um2,19989.5
txbf_1.4,core_area_um2,54337.7
txbf_1.4,die_area_um2,56872.7
txbf_1.4,excepted_endpoints,0
txbf_1.4,exceptions,2
txbf_1.4,group_cycles_times_lanes,2574.9
txbf_1.4,hold_slack_ns,0.002252
txbf_1.4,period_ns,0.833
txbf_1.4,power_mw,60.8476
txbf_1.4,setup_slack_ns,0.014747
txbf_1.4,sounding_overhead_cycles,-21404
txbf_1.4,synth_cells,104129
txbf_1.4,timed_endpoints,105936
txbf_1.4,wire_length_um,1.24803e+06
txbf_1.4.1,bench_group_cycles,858.3
txbf_1.4.1,bench_lanes,3
txbf_1.4.1,bench_sounding_cycles,110596
txbf_1.4.1,bench_sounding_total_cycles,126520
txbf_1.4.1,cell_area_um2,19775.1
txbf_1.4.1,core_area_um2,54337.7
txbf_1.4.1,die_area_um2,56872.7
txbf_1.4.1,excepted_endpoints,0
txbf_1.4.1,exceptions,1
txbf_1.4.1,group_cycles_times_lanes,2574.9
txbf_1.4.1,hold_slack_ns,0.002476
txbf_1.4.1,period_ns,0.833
txbf_1.4.1,power_mw,60.4674
txbf_1.4.1,setup_slack_ns,0.01598
txbf_1.4.1,sounding_overhead_cycles,-21404
txbf_1.4.1,synth_cells,104506
txbf_1.4.1,timed_endpoints,132935
txbf_1.4.1,wire_length_um,1.23406e+06
