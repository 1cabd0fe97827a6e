name,figure,value
feq,bench_bin_latency_cycles,8
feq,bench_bins_per_cycle,2
feq,bench_idle_end_ns,34672.9
feq,bench_idle_start_ns,32638.9
feq,bench_traffic_end_ns,33161.7
feq,bench_traffic_start_ns,30940.5
feq,bench_update_latency_cycles,8
feq,cell_area_um2,6840.25
feq,core_area_um2,12273.8
feq,die_area_um2,12846.6
feq,die_aspect,1.39831
feq,excepted_endpoints,298
feq,exceptions,9
feq,hold_slack_ns,0.00734
feq,max_delays_ns,0.678
feq,period_ns,0.678
feq,power_mw,108.412
feq,setup_slack_ns,0.004166
feq,synth_cells,39053
feq,timed_endpoints,25842
feq,wire_length_um,238459
feq_1525,bench_bin_latency_cycles,8
feq_1525,bench_bins_per_cycle,2
feq_1525,bench_idle_end_ns,34590.7
feq_1525,bench_idle_start_ns,32628.7
feq_1525,bench_traffic_end_ns,33082.6
feq_1525,bench_traffic_start_ns,30940.1
feq_1525,bench_update_latency_cycles,8
feq_1525,cell_area_um2,6818.82
feq_1525,core_area_um2,12273.8
feq_1525,die_area_um2,12846.6
feq_1525,die_aspect,1.39831
feq_1525,excepted_endpoints,310
feq_1525,exceptions,9
feq_1525,hold_slack_ns,0.009989
feq_1525,max_delays_ns,0.656
feq_1525,period_ns,0.656
feq_1525,power_mw,111.916
feq_1525,setup_slack_ns,0.010506
feq_1525,synth_cells,38862
feq_1525,timed_endpoints,25882
feq_1525,wire_length_um,230189
feq_compact,bench_bin_latency_cycles,8
feq_compact,bench_bins_per_cycle,2
feq_compact,bench_idle_end_ns,34672.9
feq_compact,bench_idle_start_ns,32638.9
feq_compact,bench_traffic_end_ns,33161.7
feq_compact,bench_traffic_start_ns,30940.5
feq_compact,bench_update_latency_cycles,8
feq_compact,cell_area_um2,6882.9
feq_compact,core_area_um2,11037.5
feq_compact,die_area_um2,11581
feq_compact,die_aspect,1.39881
feq_compact,excepted_endpoints,310
feq_compact,exceptions,9
feq_compact,hold_slack_ns,0.009839
feq_compact,max_delays_ns,0.678
feq_compact,period_ns,0.678
feq_compact,power_mw,108.303
feq_compact,setup_slack_ns,0.009702
feq_compact,synth_cells,38976
feq_compact,timed_endpoints,25882
feq_compact,wire_length_um,223248
feq_compact2,bench_bin_latency_cycles,8
feq_compact2,bench_bins_per_cycle,2
feq_compact2,bench_idle_end_ns,34672.9
feq_compact2,bench_idle_start_ns,32638.9
feq_compact2,bench_traffic_end_ns,33161.7
feq_compact2,bench_traffic_start_ns,30940.5
feq_compact2,bench_update_latency_cycles,8
feq_compact2,cell_area_um2,6883.66
feq_compact2,core_area_um2,11037.5
feq_compact2,die_area_um2,11581
feq_compact2,die_aspect,1.39881
feq_compact2,excepted_endpoints,310
feq_compact2,exceptions,9
feq_compact2,hold_slack_ns,0.009839
feq_compact2,max_delays_ns,0.678
feq_compact2,period_ns,0.678
feq_compact2,power_mw,108.303
feq_compact2,setup_slack_ns,0.009666
feq_compact2,synth_cells,39326
feq_compact2,timed_endpoints,25882
feq_compact2,wire_length_um,223313
feq_eco1,bench_bin_latency_cycles,8
feq_eco1,bench_bins_per_cycle,2
feq_eco1,bench_idle_end_ns,34672.9
feq_eco1,bench_idle_start_ns,32638.9
feq_eco1,bench_traffic_end_ns,33161.7
feq_eco1,bench_traffic_start_ns,30940.5
feq_eco1,bench_update_latency_cycles,8
feq_eco1,cell_area_um2,6847.16
feq_eco1,core_area_um2,12273.8
feq_eco1,die_area_um2,12846.6
feq_eco1,die_aspect,1.39831
feq_eco1,excepted_endpoints,310
feq_eco1,exceptions,9
feq_eco1,hold_slack_ns,0.007261
feq_eco1,max_delays_ns,0.678
feq_eco1,period_ns,0.678
feq_eco1,power_mw,108.426
feq_eco1,setup_slack_ns,0.003722
feq_eco1,synth_cells,38976
feq_eco1,timed_endpoints,25882
feq_eco1,wire_length_um,239121
feq_eco2,bench_bin_latency_cycles,8
feq_eco2,bench_bins_per_cycle,2
feq_eco2,bench_idle_end_ns,34672.9
feq_eco2,bench_idle_start_ns,32638.9
feq_eco2,bench_traffic_end_ns,33161.7
feq_eco2,bench_traffic_start_ns,30940.5
feq_eco2,bench_update_latency_cycles,8
feq_eco2,cell_area_um2,6847.93
feq_eco2,core_area_um2,12273.8
feq_eco2,die_area_um2,12846.6
feq_eco2,die_aspect,1.39831
feq_eco2,excepted_endpoints,310
feq_eco2,exceptions,9
feq_eco2,hold_slack_ns,0.007264
feq_eco2,max_delays_ns,0.678
feq_eco2,period_ns,0.678
feq_eco2,power_mw,108.427
feq_eco2,setup_slack_ns,0.003757
feq_eco2,synth_cells,39326
feq_eco2,timed_endpoints,25882
feq_eco2,wire_length_um,239212
feq_metal1,bench_bin_latency_cycles,8
feq_metal1,bench_bins_per_cycle,2
feq_metal1,bench_idle_end_ns,34590.7
feq_metal1,bench_idle_start_ns,32628.7
feq_metal1,bench_traffic_end_ns,33082.6
feq_metal1,bench_traffic_start_ns,30940.1
feq_metal1,bench_update_latency_cycles,8
feq_metal1,cell_area_um2,7056.37
feq_metal1,core_area_um2,12273.8
feq_metal1,die_area_um2,12846.6
feq_metal1,die_aspect,1.39831
feq_metal1,excepted_endpoints,312
feq_metal1,exceptions,9
feq_metal1,hold_slack_ns,0.009511
feq_metal1,max_delays_ns,0.656
feq_metal1,period_ns,0.656
feq_metal1,power_mw,112.171
feq_metal1,setup_slack_ns,0.00931
feq_metal1,synth_cells,66744
feq_metal1,timed_endpoints,26136
feq_metal1,wire_length_um,238409
feq_metal2,bench_bin_latency_cycles,8
feq_metal2,bench_bins_per_cycle,2
feq_metal2,bench_idle_end_ns,34590.7
feq_metal2,bench_idle_start_ns,32628.7
feq_metal2,bench_traffic_end_ns,33082.6
feq_metal2,bench_traffic_start_ns,30940.1
feq_metal2,bench_update_latency_cycles,8
feq_metal2,cell_area_um2,7056.37
feq_metal2,core_area_um2,12273.8
feq_metal2,die_area_um2,12846.6
feq_metal2,die_aspect,1.39831
feq_metal2,excepted_endpoints,312
feq_metal2,exceptions,9
feq_metal2,hold_slack_ns,0.009511
feq_metal2,max_delays_ns,0.656
feq_metal2,period_ns,0.656
feq_metal2,power_mw,112.172
feq_metal2,setup_slack_ns,0.009329
feq_metal2,synth_cells,67183
feq_metal2,timed_endpoints,26136
feq_metal2,wire_length_um,238503
feq_spare,bench_bin_latency_cycles,8
feq_spare,bench_bins_per_cycle,2
feq_spare,bench_idle_end_ns,34590.7
feq_spare,bench_idle_start_ns,32628.7
feq_spare,bench_traffic_end_ns,33082.6
feq_spare,bench_traffic_start_ns,30940.1
feq_spare,bench_update_latency_cycles,8
feq_spare,cell_area_um2,7056.37
feq_spare,core_area_um2,12273.8
feq_spare,die_area_um2,12846.6
feq_spare,die_aspect,1.39831
feq_spare,excepted_endpoints,310
feq_spare,exceptions,9
feq_spare,hold_slack_ns,0.009507
feq_spare,max_delays_ns,0.656
feq_spare,period_ns,0.656
feq_spare,power_mw,112.189
feq_spare,setup_slack_ns,0.012626
feq_spare,synth_cells,39242
feq_spare,timed_endpoints,26126
feq_spare,wire_length_um,237832
feq_sram,bench_bin_latency_cycles,8
feq_sram,bench_bins_per_cycle,2
feq_sram,bench_idle_end_ns,34672.9
feq_sram,bench_idle_start_ns,32638.9
feq_sram,bench_traffic_end_ns,33161.7
feq_sram,bench_traffic_start_ns,30940.5
feq_sram,bench_update_latency_cycles,8
feq_sram,cell_area_um2,6933.29
feq_sram,core_area_um2,12945.1
feq_sram,die_area_um2,13533.2
feq_sram,die_aspect,1.4011
feq_sram,excepted_endpoints,310
feq_sram,exceptions,9
feq_sram,hold_slack_ns,0.010081
feq_sram,max_delays_ns,0.678
feq_sram,period_ns,0.678
feq_sram,power_mw,108.809
feq_sram,setup_slack_ns,0.013604
feq_sram,synth_cells,39946
feq_sram,timed_endpoints,26262
feq_sram,wire_length_um,245594
feq_sram2,bench_bin_latency_cycles,8
feq_sram2,bench_bins_per_cycle,2
feq_sram2,bench_idle_end_ns,34672.9
feq_sram2,bench_idle_start_ns,32638.9
feq_sram2,bench_traffic_end_ns,33161.7
feq_sram2,bench_traffic_start_ns,30940.5
feq_sram2,bench_update_latency_cycles,8
feq_sram2,cell_area_um2,6999.89
feq_sram2,core_area_um2,12945.1
feq_sram2,die_area_um2,13533.2
feq_sram2,die_aspect,1.4011
feq_sram2,excepted_endpoints,310
feq_sram2,exceptions,9
feq_sram2,hold_slack_ns,0.010159
feq_sram2,max_delays_ns,0.678
feq_sram2,period_ns,0.678
feq_sram2,power_mw,108.659
feq_sram2,setup_slack_ns,-0.001618
feq_sram2,synth_cells,39946
feq_sram2,timed_endpoints,26262
feq_sram2,wire_length_um,247383
feq_sram3,bench_bin_latency_cycles,8
feq_sram3,bench_bins_per_cycle,2
feq_sram3,bench_idle_end_ns,34672.9
feq_sram3,bench_idle_start_ns,32638.9
feq_sram3,bench_traffic_end_ns,33161.7
feq_sram3,bench_traffic_start_ns,30940.5
feq_sram3,bench_update_latency_cycles,8
feq_sram3,cell_area_um2,6964.78
feq_sram3,core_area_um2,12945.1
feq_sram3,die_area_um2,13533.2
feq_sram3,die_aspect,1.4011
feq_sram3,excepted_endpoints,310
feq_sram3,exceptions,9
feq_sram3,hold_slack_ns,0.010043
feq_sram3,max_delays_ns,0.678
feq_sram3,period_ns,0.678
feq_sram3,power_mw,108.419
feq_sram3,setup_slack_ns,0.011203
feq_sram3,synth_cells,38850
feq_sram3,timed_endpoints,26262
feq_sram3,wire_length_um,246629
