name,figure,value
txgb,bench_coded_gbps,120
txgb,bench_cycles,2823
txgb,bench_latency_spread_ns,1.952
txgb,bench_latency_worst_pin_ns,24.471
txgb,bench_latency_worst_rtl_ns,23.971
txgb,cell_area_um2,5684.8
txgb,core_area_um2,13295.2
txgb,die_area_um2,14375.3
txgb,excepted_endpoints,4080
txgb,exceptions,38
txgb,hold_slack_ns,0.001021
txgb,max_delays_ns,19.6
txgb,multicycles,-1
txgb,period_ns,1
txgb,power_mw,87.6012
txgb,setup_slack_ns,0.001031
txgb,synth_cells,31882
txgb,timed_endpoints,31459
txgb,wire_length_um,246378
txgb_compact,bench_coded_gbps,120
txgb_compact,bench_cycles,2823
txgb_compact,bench_latency_spread_ns,1.952
txgb_compact,bench_latency_worst_pin_ns,24.471
txgb_compact,bench_latency_worst_rtl_ns,23.971
txgb_compact,cell_area_um2,5741.37
txgb_compact,core_area_um2,11592.3
txgb_compact,die_area_um2,12602.4
txgb_compact,excepted_endpoints,4084
txgb_compact,exceptions,38
txgb_compact,hold_slack_ns,0.001984
txgb_compact,max_delays_ns,19.6
txgb_compact,multicycles,-1
txgb_compact,period_ns,1
txgb_compact,power_mw,87.5152
txgb_compact,power_to_release_1_4,0.999003
txgb_compact,setup_slack_ns,0.00113
txgb_compact,synth_cells,32090
txgb_compact,timed_endpoints,31461
txgb_compact,wire_length_um,218264
txgb_eco1,bench_coded_gbps,120
txgb_eco1,bench_cycles,2823
txgb_eco1,bench_latency_spread_ns,1.952
txgb_eco1,bench_latency_worst_pin_ns,24.471
txgb_eco1,bench_latency_worst_rtl_ns,23.971
txgb_eco1,cell_area_um2,5684.98
txgb_eco1,core_area_um2,13295.2
txgb_eco1,die_area_um2,14375.3
txgb_eco1,excepted_endpoints,4080
txgb_eco1,exceptions,38
txgb_eco1,hold_slack_ns,0.001021
txgb_eco1,max_delays_ns,19.6
txgb_eco1,multicycles,-1
txgb_eco1,period_ns,1
txgb_eco1,power_mw,87.6012
txgb_eco1,setup_slack_ns,0.001031
txgb_eco1,synth_cells,31785
txgb_eco1,timed_endpoints,31459
txgb_eco1,wire_length_um,246385
txgb_eco2,bench_coded_gbps,120
txgb_eco2,bench_cycles,2823
txgb_eco2,bench_latency_spread_ns,1.952
txgb_eco2,bench_latency_worst_pin_ns,24.471
txgb_eco2,bench_latency_worst_rtl_ns,23.971
txgb_eco2,cell_area_um2,5726.75
txgb_eco2,core_area_um2,13295.2
txgb_eco2,die_area_um2,14375.3
txgb_eco2,excepted_endpoints,4080
txgb_eco2,exceptions,38
txgb_eco2,hold_slack_ns,0.001021
txgb_eco2,max_delays_ns,19.6
txgb_eco2,multicycles,-1
txgb_eco2,period_ns,1
txgb_eco2,power_mw,87.6025
txgb_eco2,setup_slack_ns,0.001031
txgb_eco2,synth_cells,32090
txgb_eco2,timed_endpoints,31459
txgb_eco2,wire_length_um,246914
txgb_eco3,bench_coded_gbps,120
txgb_eco3,bench_cycles,2823
txgb_eco3,bench_latency_spread_ns,1.952
txgb_eco3,bench_latency_worst_pin_ns,24.471
txgb_eco3,bench_latency_worst_rtl_ns,23.971
txgb_eco3,cell_area_um2,5979.24
txgb_eco3,core_area_um2,12259.4
txgb_eco3,die_area_um2,13297.5
txgb_eco3,excepted_endpoints,4218
txgb_eco3,exceptions,38
txgb_eco3,hold_slack_ns,0.001746
txgb_eco3,max_delays_ns,19.6
txgb_eco3,multicycles,-1
txgb_eco3,period_ns,1
txgb_eco3,power_mw,52.0891
txgb_eco3,power_to_release_3_0,0.998186
txgb_eco3,setup_slack_ns,0.001092
txgb_eco3,synth_cells,32521
txgb_eco3,timed_endpoints,32583
txgb_eco3,wire_length_um,233290
txgb_eco4,bench_coded_gbps,120
txgb_eco4,bench_cycles,2823
txgb_eco4,bench_latency_spread_ns,1.952
txgb_eco4,bench_latency_worst_pin_ns,24.471
txgb_eco4,bench_latency_worst_rtl_ns,23.971
txgb_eco4,cell_area_um2,5979.24
txgb_eco4,core_area_um2,12259.4
txgb_eco4,die_area_um2,13297.5
txgb_eco4,excepted_endpoints,4222
txgb_eco4,exceptions,38
txgb_eco4,hold_slack_ns,0.001746
txgb_eco4,max_delays_ns,19.6
txgb_eco4,multicycles,-1
txgb_eco4,period_ns,1
txgb_eco4,power_mw,52.0895
txgb_eco4,power_to_release_3_1,1.00001
txgb_eco4,setup_slack_ns,0.001092
txgb_eco4,synth_cells,32456
txgb_eco4,timed_endpoints,32587
txgb_eco4,wire_length_um,233413
txgb_eco5,bench_coded_gbps,120
txgb_eco5,bench_cycles,2823
txgb_eco5,bench_latency_spread_ns,1.952
txgb_eco5,bench_latency_worst_pin_ns,24.471
txgb_eco5,bench_latency_worst_rtl_ns,23.971
txgb_eco5,cell_area_um2,5979.24
txgb_eco5,core_area_um2,12259.4
txgb_eco5,die_area_um2,13297.5
txgb_eco5,excepted_endpoints,4224
txgb_eco5,exceptions,38
txgb_eco5,hold_slack_ns,0.001752
txgb_eco5,max_delays_ns,19.6
txgb_eco5,multicycles,-1
txgb_eco5,period_ns,1
txgb_eco5,power_mw,52.0904
txgb_eco5,power_to_release_3_2,1.00002
txgb_eco5,setup_slack_ns,0.001086
txgb_eco5,synth_cells,32419
txgb_eco5,timed_endpoints,32591
txgb_eco5,wire_length_um,233746
txgb_lp,bench_coded_gbps,120
txgb_lp,bench_cycles,2823
txgb_lp,bench_latency_spread_ns,1.952
txgb_lp,bench_latency_worst_pin_ns,24.471
txgb_lp,bench_latency_worst_rtl_ns,23.971
txgb_lp,cell_area_um2,5816.43
txgb_lp,core_area_um2,11592.3
txgb_lp,die_area_um2,12602.4
txgb_lp,excepted_endpoints,4082
txgb_lp,exceptions,38
txgb_lp,hold_slack_ns,0.001864
txgb_lp,max_delays_ns,19.6
txgb_lp,multicycles,-1
txgb_lp,period_ns,1
txgb_lp,power_mw,51.8274
txgb_lp,power_to_release_2_0,0.592211
txgb_lp,setup_slack_ns,0.000667
txgb_lp,synth_cells,31916
txgb_lp,timed_endpoints,31550
txgb_lp,wire_length_um,223138
txgb_sp,bench_coded_gbps,120
txgb_sp,bench_cycles,2823
txgb_sp,bench_latency_spread_ns,1.952
txgb_sp,bench_latency_worst_pin_ns,24.471
txgb_sp,bench_latency_worst_rtl_ns,23.971
txgb_sp,cell_area_um2,5984.94
txgb_sp,core_area_um2,12259.4
txgb_sp,die_area_um2,13297.5
txgb_sp,excepted_endpoints,4084
txgb_sp,exceptions,38
txgb_sp,hold_slack_ns,0.001785
txgb_sp,max_delays_ns,19.6
txgb_sp,multicycles,-1
txgb_sp,period_ns,1
txgb_sp,power_mw,52.1837
txgb_sp,power_to_release_2_1,1.00688
txgb_sp,setup_slack_ns,0.001057
txgb_sp,synth_cells,32754
txgb_sp,timed_endpoints,32577
txgb_sp,wire_length_um,233750
txgb_spares,bench_coded_gbps,120
txgb_spares,bench_cycles,2823
txgb_spares,bench_latency_spread_ns,1.952
txgb_spares,bench_latency_worst_pin_ns,24.471
txgb_spares,bench_latency_worst_rtl_ns,23.971
txgb_spares,cell_area_um2,5726.75
txgb_spares,core_area_um2,13295.2
txgb_spares,die_area_um2,14375.3
txgb_spares,excepted_endpoints,4080
txgb_spares,exceptions,38
txgb_spares,hold_slack_ns,0.001021
txgb_spares,max_delays_ns,19.6
txgb_spares,multicycles,-1
txgb_spares,period_ns,1
txgb_spares,power_mw,87.6023
txgb_spares,setup_slack_ns,0.001031
txgb_spares,synth_cells,31785
txgb_spares,timed_endpoints,31459
txgb_spares,wire_length_um,246839
