name,figure,value
carbon_lrc,bench_descriptors_per_cycle,1
carbon_lrc,bench_uncontended_latency_cycles,13
carbon_lrc,bench_window_end_ns,5982.3
carbon_lrc,bench_window_start_ns,1278.3
carbon_lrc,cell_area_um2,1623.06
carbon_lrc,core_area_um2,109217
carbon_lrc,die_area_um2,110649
carbon_lrc,excepted_endpoints,532
carbon_lrc,exceptions,22
carbon_lrc,hold_slack_ns,0.012839
carbon_lrc,max_delays_ns,11.176
carbon_lrc,period_ns,1.176
carbon_lrc,power_mw,74.4444
carbon_lrc,setup_slack_ns,0.085874
carbon_lrc,synth_cells,5438
carbon_lrc,timed_endpoints,16461
carbon_lrc,wire_length_um,204043
carbon_lrc_1_4,bench_descriptors_per_cycle,1
carbon_lrc_1_4,bench_uncontended_latency_cycles,13
carbon_lrc_1_4,bench_window_end_ns,5982.3
carbon_lrc_1_4,bench_window_start_ns,1278.3
carbon_lrc_1_4,cell_area_um2,1689.21
carbon_lrc_1_4,core_area_um2,109217
carbon_lrc_1_4,die_area_um2,110649
carbon_lrc_1_4,excepted_endpoints,544
carbon_lrc_1_4,exceptions,24
carbon_lrc_1_4,hold_slack_ns,0.013328
carbon_lrc_1_4,max_delays_ns,11.176
carbon_lrc_1_4,period_ns,1.176
carbon_lrc_1_4,power_mw,74.5973
carbon_lrc_1_4,setup_slack_ns,0.079184
carbon_lrc_1_4,synth_cells,5438
carbon_lrc_1_4,timed_endpoints,16468
carbon_lrc_1_4,wire_length_um,206597
carbon_lrc_950,bench_descriptors_per_cycle,1
carbon_lrc_950,bench_uncontended_latency_cycles,13
carbon_lrc_950,bench_window_end_ns,5371.5
carbon_lrc_950,bench_window_start_ns,1163.5
carbon_lrc_950,cell_area_um2,1691.13
carbon_lrc_950,core_area_um2,109217
carbon_lrc_950,die_area_um2,110649
carbon_lrc_950,excepted_endpoints,567
carbon_lrc_950,exceptions,28
carbon_lrc_950,hold_slack_ns,0.011656
carbon_lrc_950,max_delays_ns,11.052
carbon_lrc_950,period_ns,1.052
carbon_lrc_950,power_mw,82.9077
carbon_lrc_950,setup_slack_ns,0.013057
carbon_lrc_950,synth_cells,5448
carbon_lrc_950,timed_endpoints,16467
carbon_lrc_950,wire_length_um,204036
carbon_lrc_eco,bench_descriptors_per_cycle,1
carbon_lrc_eco,bench_uncontended_latency_cycles,13
carbon_lrc_eco,bench_window_end_ns,5982.3
carbon_lrc_eco,bench_window_start_ns,1278.3
carbon_lrc_eco,cell_area_um2,1624.18
carbon_lrc_eco,core_area_um2,109217
carbon_lrc_eco,die_area_um2,110649
carbon_lrc_eco,excepted_endpoints,544
carbon_lrc_eco,exceptions,24
carbon_lrc_eco,hold_slack_ns,0.012839
carbon_lrc_eco,max_delays_ns,11.176
carbon_lrc_eco,period_ns,1.176
carbon_lrc_eco,power_mw,74.4465
carbon_lrc_eco,setup_slack_ns,0.085874
carbon_lrc_eco,synth_cells,5467
carbon_lrc_eco,timed_endpoints,16470
carbon_lrc_eco,wire_length_um,204214
carbon_lrc_scan_exit,bench_descriptors_per_cycle,1
carbon_lrc_scan_exit,bench_uncontended_latency_cycles,13
carbon_lrc_scan_exit,bench_window_end_ns,5982.3
carbon_lrc_scan_exit,bench_window_start_ns,1278.3
carbon_lrc_scan_exit,cell_area_um2,1641.52
carbon_lrc_scan_exit,core_area_um2,109217
carbon_lrc_scan_exit,die_area_um2,110649
carbon_lrc_scan_exit,excepted_endpoints,544
carbon_lrc_scan_exit,exceptions,24
carbon_lrc_scan_exit,hold_slack_ns,0.012839
carbon_lrc_scan_exit,max_delays_ns,11.176
carbon_lrc_scan_exit,period_ns,1.176
carbon_lrc_scan_exit,power_mw,74.4481
carbon_lrc_scan_exit,setup_slack_ns,0.039008
carbon_lrc_scan_exit,synth_cells,5468
carbon_lrc_scan_exit,timed_endpoints,16470
carbon_lrc_scan_exit,wire_length_um,204252
carbon_lrc_spares,bench_descriptors_per_cycle,1
carbon_lrc_spares,bench_uncontended_latency_cycles,13
carbon_lrc_spares,bench_window_end_ns,5982.3
carbon_lrc_spares,bench_window_start_ns,1278.3
carbon_lrc_spares,cell_area_um2,1641.52
carbon_lrc_spares,core_area_um2,109217
carbon_lrc_spares,die_area_um2,110649
carbon_lrc_spares,excepted_endpoints,544
carbon_lrc_spares,exceptions,24
carbon_lrc_spares,hold_slack_ns,0.012839
carbon_lrc_spares,max_delays_ns,11.176
carbon_lrc_spares,period_ns,1.176
carbon_lrc_spares,power_mw,74.4481
carbon_lrc_spares,setup_slack_ns,0.085869
carbon_lrc_spares,synth_cells,5467
carbon_lrc_spares,timed_endpoints,16470
carbon_lrc_spares,wire_length_um,204241
flow_partition,bench_descriptors_per_cycle,1
flow_partition,bench_uncontended_latency_cycles,13
flow_partition,bench_window_end_ns,5982.3
flow_partition,bench_window_start_ns,1278.3
flow_partition,cell_area_um2,3332.84
flow_partition,core_area_um2,19735.5
flow_partition,die_area_um2,20458.4
flow_partition,excepted_endpoints,0
flow_partition,exceptions,4
flow_partition,hold_slack_ns,0.008061
flow_partition,period_ns,1.176
flow_partition,power_mw,16.8745
flow_partition,setup_slack_ns,0.039104
flow_partition,synth_cells,18801
flow_partition,timed_endpoints,28152
flow_partition,wire_length_um,188722
flow_partition_950,bench_descriptors_per_cycle,1
flow_partition_950,bench_uncontended_latency_cycles,13
flow_partition_950,bench_window_end_ns,5371.5
flow_partition_950,bench_window_start_ns,1163.5
flow_partition_950,cell_area_um2,3420.93
flow_partition_950,core_area_um2,19735.5
flow_partition_950,die_area_um2,20458.4
flow_partition_950,excepted_endpoints,0
flow_partition_950,exceptions,4
flow_partition_950,hold_slack_ns,0.00727
flow_partition_950,period_ns,1.052
flow_partition_950,power_mw,18.7757
flow_partition_950,setup_slack_ns,0.051996
flow_partition_950,synth_cells,19249
flow_partition_950,timed_endpoints,28152
flow_partition_950,wire_length_um,193957
flow_partition_spares,bench_descriptors_per_cycle,1
flow_partition_spares,bench_uncontended_latency_cycles,13
flow_partition_spares,bench_window_end_ns,5982.3
flow_partition_spares,bench_window_start_ns,1278.3
flow_partition_spares,cell_area_um2,3365.65
flow_partition_spares,core_area_um2,19735.5
flow_partition_spares,die_area_um2,20458.4
flow_partition_spares,excepted_endpoints,0
flow_partition_spares,exceptions,4
flow_partition_spares,hold_slack_ns,0.008061
flow_partition_spares,period_ns,1.176
flow_partition_spares,power_mw,16.8749
flow_partition_spares,setup_slack_ns,0.039104
flow_partition_spares,synth_cells,18801
flow_partition_spares,timed_endpoints,28152
flow_partition_spares,wire_length_um,188771
