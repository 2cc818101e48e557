name,figure,value
cwd_partition,bench_bist_cycles,5122
cwd_partition,bench_psum_interval_cycles,16
cwd_partition,cell_area_um2,2884.2
cwd_partition,core_area_um2,17315.7
cwd_partition,die_area_um2,17315.7
cwd_partition,excepted_endpoints,0
cwd_partition,exceptions,5
cwd_partition,hold_slack_ns,0.008128
cwd_partition,period_ns,1
cwd_partition,power_mw,18.9141
cwd_partition,power_without_ir_floor_mw,16.7641
cwd_partition,setup_slack_ns,0.047352
cwd_partition,synth_cells,15214
cwd_partition,timed_endpoints,29309
cwd_partition,wire_length_um,163626
cwd_partition_10,bench_bist_cycles,5122
cwd_partition_10,bench_psum_interval_cycles,16
cwd_partition_10,cell_area_um2,2897.56
cwd_partition_10,core_area_um2,17315.7
cwd_partition_10,die_area_um2,17315.7
cwd_partition_10,excepted_endpoints,0
cwd_partition_10,exceptions,5
cwd_partition_10,hold_slack_ns,0.009165
cwd_partition_10,period_ns,1
cwd_partition_10,power_mw,22.1676
cwd_partition_10,setup_slack_ns,0.043062
cwd_partition_10,synth_cells,15024
cwd_partition_10,timed_endpoints,29209
cwd_partition_10,wire_length_um,163783
cwd_partition_12,bench_bist_cycles,5122
cwd_partition_12,bench_psum_interval_cycles,16
cwd_partition_12,cell_area_um2,2885.78
cwd_partition_12,core_area_um2,17315.7
cwd_partition_12,die_area_um2,17315.7
cwd_partition_12,excepted_endpoints,0
cwd_partition_12,exceptions,5
cwd_partition_12,hold_slack_ns,0.010455
cwd_partition_12,period_ns,1
cwd_partition_12,power_mw,19.0644
cwd_partition_12,power_without_ir_floor_mw,16.9144
cwd_partition_12,setup_slack_ns,0.064199
cwd_partition_12,synth_cells,15046
cwd_partition_12,timed_endpoints,29231
cwd_partition_12,wire_length_um,166892
cwd_top,bench_bist_cycles,5194
cwd_top,bench_output_interval_cycles,8192
cwd_top,bench_output_latency_cycles,161
cwd_top,bench_read_latency_cycles,26
cwd_top,cell_area_um2,5777.22
cwd_top,core_area_um2,181071
cwd_top,die_area_um2,181071
cwd_top,excepted_endpoints,8
cwd_top,exceptions,7
cwd_top,hold_slack_ns,0.008537
cwd_top,max_delays_ns,1
cwd_top,period_ns,1
cwd_top,power_mw,149.658
cwd_top,setup_slack_ns,0.010059
cwd_top,synth_cells,25809
cwd_top,timed_endpoints,43501
cwd_top,wire_length_um,329690
cwd_top_10,bench_bist_cycles,5194
cwd_top_10,bench_output_interval_cycles,8192
cwd_top_10,bench_output_latency_cycles,161
cwd_top_10,bench_read_latency_cycles,26
cwd_top_10,cell_area_um2,5442.04
cwd_top_10,core_area_um2,177927
cwd_top_10,die_area_um2,177927
cwd_top_10,excepted_endpoints,12
cwd_top_10,exceptions,7
cwd_top_10,hold_slack_ns,0.003
cwd_top_10,max_delays_ns,1
cwd_top_10,period_ns,1
cwd_top_10,power_mw,147.824
cwd_top_10,setup_slack_ns,0.007413
cwd_top_10,synth_cells,25655
cwd_top_10,timed_endpoints,43487
cwd_top_10,wire_length_um,322269
cwd_top_11,bench_bist_cycles,5194
cwd_top_11,bench_output_interval_cycles,8192
cwd_top_11,bench_output_latency_cycles,161
cwd_top_11,bench_read_latency_cycles,26
cwd_top_11,cell_area_um2,5458.99
cwd_top_11,core_area_um2,177927
cwd_top_11,die_area_um2,177927
cwd_top_11,excepted_endpoints,12
cwd_top_11,exceptions,7
cwd_top_11,hold_slack_ns,0.003437
cwd_top_11,max_delays_ns,1
cwd_top_11,period_ns,1
cwd_top_11,power_mw,147.869
cwd_top_11,setup_slack_ns,0.005968
cwd_top_11,synth_cells,25846
cwd_top_11,timed_endpoints,43501
cwd_top_11,wire_length_um,326600
cwd_top_12,bench_bist_cycles,5194
cwd_top_12,bench_output_interval_cycles,8192
cwd_top_12,bench_output_latency_cycles,161
cwd_top_12,bench_read_latency_cycles,26
cwd_top_12,cell_area_um2,5458.99
cwd_top_12,core_area_um2,177927
cwd_top_12,die_area_um2,177927
cwd_top_12,excepted_endpoints,12
cwd_top_12,exceptions,7
cwd_top_12,hold_slack_ns,0.003478
cwd_top_12,max_delays_ns,1
cwd_top_12,period_ns,1
cwd_top_12,power_mw,147.858
cwd_top_12,setup_slack_ns,0.006618
cwd_top_12,synth_cells,25846
cwd_top_12,timed_endpoints,43501
cwd_top_12,wire_length_um,326510
cwd_top_13,bench_bist_cycles,5194
cwd_top_13,bench_output_interval_cycles,8192
cwd_top_13,bench_output_latency_cycles,161
cwd_top_13,bench_read_latency_cycles,26
cwd_top_13,cell_area_um2,5528.9
cwd_top_13,core_area_um2,177927
cwd_top_13,die_area_um2,177927
cwd_top_13,excepted_endpoints,12
cwd_top_13,exceptions,7
cwd_top_13,hold_slack_ns,0.003264
cwd_top_13,max_delays_ns,1
cwd_top_13,period_ns,1
cwd_top_13,power_mw,148.658
cwd_top_13,setup_slack_ns,0.005897
cwd_top_13,synth_cells,25846
cwd_top_13,timed_endpoints,43501
cwd_top_13,wire_length_um,326914
cwd_top_14,bench_bist_cycles,5194
cwd_top_14,bench_output_interval_cycles,8192
cwd_top_14,bench_output_latency_cycles,161
cwd_top_14,bench_read_latency_cycles,26
cwd_top_14,cell_area_um2,5528.9
cwd_top_14,core_area_um2,177927
cwd_top_14,die_area_um2,177927
cwd_top_14,excepted_endpoints,12
cwd_top_14,exceptions,7
cwd_top_14,hold_slack_ns,0.003754
cwd_top_14,max_delays_ns,1
cwd_top_14,period_ns,1
cwd_top_14,power_mw,148.663
cwd_top_14,setup_slack_ns,0.005932
cwd_top_14,synth_cells,25767
cwd_top_14,timed_endpoints,43501
cwd_top_14,wire_length_um,327204
