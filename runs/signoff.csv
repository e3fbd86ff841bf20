name,figure,value
kilgore_jtl,bench_cycles,5
kilgore_jtl,bench_throughput_gbps,20.48
kilgore_jtl,cell_area_um2,668241
kilgore_jtl,core_area_um2,4.46285e+06
kilgore_jtl,die_area_um2,4.55854e+06
kilgore_jtl,excepted_endpoints,4964
kilgore_jtl,exceptions,14
kilgore_jtl,hold_slack_ns,0.07689
kilgore_jtl,latency_spread_cycles,0
kilgore_jtl,max_delays_ns,83.611
kilgore_jtl,period_ns,12.5
kilgore_jtl,power_mw,177.926
kilgore_jtl,setup_slack_ns,1.22365
kilgore_jtl,synth_cells,67401
kilgore_jtl,timed_endpoints,31898
kilgore_jtl,wire_length_um,7.37376e+06
kilgore_jtl_eco,bench_cycles,5
kilgore_jtl_eco,bench_throughput_gbps,20.48
kilgore_jtl_eco,cell_area_um2,670521
kilgore_jtl_eco,core_area_um2,4.46285e+06
kilgore_jtl_eco,die_area_um2,4.55854e+06
kilgore_jtl_eco,excepted_endpoints,5060
kilgore_jtl_eco,exceptions,14
kilgore_jtl_eco,hold_slack_ns,0.076926
kilgore_jtl_eco,latency_spread_cycles,0
kilgore_jtl_eco,max_delays_ns,83.611
kilgore_jtl_eco,period_ns,12.5
kilgore_jtl_eco,power_mw,178.196
kilgore_jtl_eco,setup_slack_ns,1.20543
kilgore_jtl_eco,synth_cells,67149
kilgore_jtl_eco,timed_endpoints,32138
kilgore_jtl_eco,wire_length_um,7.41721e+06
kilgore_jtl_lp,bench_cycles,5
kilgore_jtl_lp,bench_throughput_gbps,20.48
kilgore_jtl_lp,cell_area_um2,696572
kilgore_jtl_lp,core_area_um2,4.46285e+06
kilgore_jtl_lp,die_area_um2,4.55854e+06
kilgore_jtl_lp,excepted_endpoints,5064
kilgore_jtl_lp,exceptions,14
kilgore_jtl_lp,hold_slack_ns,0.054167
kilgore_jtl_lp,latency_spread_cycles,0
kilgore_jtl_lp,max_delays_ns,83.611
kilgore_jtl_lp,period_ns,12.5
kilgore_jtl_lp,power_mw,155.724
kilgore_jtl_lp,setup_slack_ns,0.964292
kilgore_jtl_lp,synth_cells,67705
kilgore_jtl_lp,timed_endpoints,34478
kilgore_jtl_lp,wire_length_um,7.88203e+06
kilgore_jtl_r13,bench_cycles,5
kilgore_jtl_r13,bench_throughput_gbps,20.48
kilgore_jtl_r13,cell_area_um2,700888
kilgore_jtl_r13,core_area_um2,4.46285e+06
kilgore_jtl_r13,die_area_um2,4.55854e+06
kilgore_jtl_r13,excepted_endpoints,4574
kilgore_jtl_r13,exceptions,14
kilgore_jtl_r13,hold_slack_ns,0.068386
kilgore_jtl_r13,latency_spread_cycles,0
kilgore_jtl_r13,max_delays_ns,83.611
kilgore_jtl_r13,period_ns,12.5
kilgore_jtl_r13,power_mw,156.051
kilgore_jtl_r13,setup_slack_ns,0.340155
kilgore_jtl_r13,synth_cells,67632
kilgore_jtl_r13,timed_endpoints,34486
kilgore_jtl_r13,wire_length_um,7.95822e+06
