name,figure,value
cluster,bench_array_columns,4
cluster,bench_mbist_cycles,2728
cluster,bench_steady_end_ns,43371
cluster,bench_steady_start_ns,18720
cluster,bench_step_cycles,8217
cluster,cell_area_um2,4935.87
cluster,core_area_um2,299077
cluster,die_area_um2,303823
cluster,excepted_endpoints,344
cluster,exceptions,11
cluster,hold_slack_ns,0.008406
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,739.674
cluster,setup_slack_ns,0.01899
cluster,step_cycles_at_four_columns,8217
cluster,synth_cells,15103
cluster,timed_endpoints,45349
cluster,wire_length_um,1.40071e+06
cluster_1000mhz,bench_array_columns,4
cluster_1000mhz,bench_mbist_cycles,2729
cluster_1000mhz,bench_steady_end_ns,43371
cluster_1000mhz,bench_steady_start_ns,18720
cluster_1000mhz,bench_step_cycles,8217
cluster_1000mhz,cell_area_um2,4991.84
cluster_1000mhz,core_area_um2,299077
cluster_1000mhz,die_area_um2,303823
cluster_1000mhz,excepted_endpoints,344
cluster_1000mhz,exceptions,11
cluster_1000mhz,hold_slack_ns,0.007494
cluster_1000mhz,max_delays_ns,1
cluster_1000mhz,period_ns,1
cluster_1000mhz,power_mw,742.326
cluster_1000mhz,setup_slack_ns,0.103264
cluster_1000mhz,step_cycles_at_four_columns,8217
cluster_1000mhz,synth_cells,15208
cluster_1000mhz,timed_endpoints,45366
cluster_1000mhz,wire_length_um,1.38176e+06
cluster_1100mhz,bench_array_columns,4
cluster_1100mhz,bench_mbist_cycles,2689
cluster_1100mhz,bench_steady_end_ns,39435
cluster_1100mhz,bench_steady_start_ns,17027
cluster_1100mhz,bench_step_cycles,8217
cluster_1100mhz,cell_area_um2,4991.84
cluster_1100mhz,core_area_um2,299077
cluster_1100mhz,die_area_um2,303823
cluster_1100mhz,excepted_endpoints,516
cluster_1100mhz,exceptions,18
cluster_1100mhz,hold_slack_ns,0.007494
cluster_1100mhz,max_delays_ns,0.909
cluster_1100mhz,period_ns,0.909
cluster_1100mhz,power_mw,815.103
cluster_1100mhz,setup_slack_ns,0.012264
cluster_1100mhz,step_cycles_at_four_columns,8217
cluster_1100mhz,synth_cells,15208
cluster_1100mhz,timed_endpoints,45366
cluster_1100mhz,wire_length_um,1.38176e+06
cluster_eco1,bench_array_columns,4
cluster_eco1,bench_mbist_cycles,2729
cluster_eco1,bench_steady_end_ns,43371
cluster_eco1,bench_steady_start_ns,18720
cluster_eco1,bench_step_cycles,8217
cluster_eco1,cell_area_um2,4952.55
cluster_eco1,core_area_um2,299077
cluster_eco1,die_area_um2,303823
cluster_eco1,excepted_endpoints,344
cluster_eco1,exceptions,11
cluster_eco1,hold_slack_ns,0.00671
cluster_eco1,max_delays_ns,1
cluster_eco1,period_ns,1
cluster_eco1,power_mw,739.715
cluster_eco1,setup_slack_ns,0.016483
cluster_eco1,step_cycles_at_four_columns,8217
cluster_eco1,synth_cells,15142
cluster_eco1,timed_endpoints,45355
cluster_eco1,wire_length_um,1.40537e+06
cluster_eco2,bench_array_columns,4
cluster_eco2,bench_mbist_cycles,2729
cluster_eco2,bench_steady_end_ns,43371
cluster_eco2,bench_steady_start_ns,18720
cluster_eco2,bench_step_cycles,8217
cluster_eco2,cell_area_um2,5027.97
cluster_eco2,core_area_um2,299077
cluster_eco2,die_area_um2,303823
cluster_eco2,excepted_endpoints,344
cluster_eco2,exceptions,11
cluster_eco2,hold_slack_ns,0.007177
cluster_eco2,max_delays_ns,1
cluster_eco2,period_ns,1
cluster_eco2,power_mw,739.75
cluster_eco2,setup_slack_ns,0.016952
cluster_eco2,step_cycles_at_four_columns,8217
cluster_eco2,synth_cells,15142
cluster_eco2,timed_endpoints,45364
cluster_eco2,wire_length_um,1.40585e+06
cluster_eco3,bench_array_columns,4
cluster_eco3,bench_mbist_cycles,2729
cluster_eco3,bench_steady_end_ns,43371
cluster_eco3,bench_steady_start_ns,18720
cluster_eco3,bench_step_cycles,8217
cluster_eco3,cell_area_um2,5027.97
cluster_eco3,core_area_um2,299077
cluster_eco3,die_area_um2,303823
cluster_eco3,excepted_endpoints,344
cluster_eco3,exceptions,11
cluster_eco3,hold_slack_ns,0.007176
cluster_eco3,max_delays_ns,1
cluster_eco3,period_ns,1
cluster_eco3,power_mw,739.75
cluster_eco3,setup_slack_ns,0.011248
cluster_eco3,step_cycles_at_four_columns,8217
cluster_eco3,synth_cells,15126
cluster_eco3,timed_endpoints,45366
cluster_eco3,wire_length_um,1.40611e+06
tile,bench_steady_end_ns,41370
tile,bench_steady_start_ns,16719
tile,bench_step_cycles,8217
tile,cell_area_um2,4567.3
tile,core_area_um2,24119.3
tile,die_area_um2,25479.8
tile,excepted_endpoints,0
tile,exceptions,5
tile,hold_slack_ns,0.010027
tile,period_ns,1
tile,power_mw,89.6104
tile,setup_slack_ns,0.052827
tile,synth_cells,25060
tile,timed_endpoints,38243
tile,wire_length_um,271671
tile_1000mhz,bench_steady_end_ns,41370
tile_1000mhz,bench_steady_start_ns,16719
tile_1000mhz,bench_step_cycles,8217
tile_1000mhz,cell_area_um2,4673.11
tile_1000mhz,core_area_um2,24119.3
tile_1000mhz,die_area_um2,25479.8
tile_1000mhz,excepted_endpoints,0
tile_1000mhz,exceptions,5
tile_1000mhz,hold_slack_ns,0.010952
tile_1000mhz,period_ns,1
tile_1000mhz,power_mw,89.9445
tile_1000mhz,setup_slack_ns,0.10096
tile_1000mhz,synth_cells,25406
tile_1000mhz,timed_endpoints,38243
tile_1000mhz,wire_length_um,274829
tile_1100mhz,bench_steady_end_ns,37605
tile_1100mhz,bench_steady_start_ns,15198
tile_1100mhz,bench_step_cycles,8217
tile_1100mhz,cell_area_um2,4673.11
tile_1100mhz,core_area_um2,24119.3
tile_1100mhz,die_area_um2,25479.8
tile_1100mhz,excepted_endpoints,0
tile_1100mhz,exceptions,5
tile_1100mhz,hold_slack_ns,0.010952
tile_1100mhz,period_ns,0.909
tile_1100mhz,power_mw,98.7619
tile_1100mhz,setup_slack_ns,0.038985
tile_1100mhz,synth_cells,25406
tile_1100mhz,timed_endpoints,38243
tile_1100mhz,wire_length_um,274829
tile_eco2,bench_steady_end_ns,41370
tile_eco2,bench_steady_start_ns,16719
tile_eco2,bench_step_cycles,8217
tile_eco2,cell_area_um2,4613.86
tile_eco2,core_area_um2,24119.3
tile_eco2,die_area_um2,25479.8
tile_eco2,excepted_endpoints,0
tile_eco2,exceptions,5
tile_eco2,hold_slack_ns,0.010027
tile_eco2,period_ns,1
tile_eco2,power_mw,89.613
tile_eco2,setup_slack_ns,0.052876
tile_eco2,synth_cells,25060
tile_eco2,timed_endpoints,38243
tile_eco2,wire_length_um,272280
