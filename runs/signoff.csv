name,figure,value
txgb,bench_coded_gbps,120
txgb,bench_cycles,2821
txgb,bench_latency_spread_ns,1.96
txgb,bench_latency_worst_pin_ns,22.48
txgb,bench_latency_worst_rtl_ns,21.98
txgb,cell_area_um2,5707.53
txgb,core_area_um2,13295.2
txgb,die_area_um2,14375.3
txgb,excepted_endpoints,4062
txgb,exceptions,38
txgb,hold_slack_ns,0.000935
txgb,max_delays_ns,19.6
txgb,multicycles,-1
txgb,period_ns,1
txgb,power_mw,87.7105
txgb,setup_slack_ns,0.000583
txgb,synth_cells,31745
txgb,timed_endpoints,31420
txgb,wire_length_um,245192
