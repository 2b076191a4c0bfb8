name,figure,value
carbon_lrc,bench_descriptors_per_cycle,1
carbon_lrc,bench_uncontended_latency_cycles,13
carbon_lrc,bench_window_end_ns,5982.3
carbon_lrc,bench_window_start_ns,1278.3
carbon_lrc,cell_area_um2,1666.1
carbon_lrc,core_area_um2,109217
carbon_lrc,die_area_um2,110649
carbon_lrc,excepted_endpoints,532
carbon_lrc,exceptions,22
carbon_lrc,hold_slack_ns,0.008303
carbon_lrc,max_delays_ns,11.176
carbon_lrc,period_ns,1.176
carbon_lrc,power_mw,74.6304
carbon_lrc,setup_slack_ns,0.084136
carbon_lrc,synth_cells,5451
carbon_lrc,timed_endpoints,16395
carbon_lrc,wire_length_um,201208
flow_partition,bench_descriptors_per_cycle,1
flow_partition,bench_uncontended_latency_cycles,13
flow_partition,bench_window_end_ns,5982.3
flow_partition,bench_window_start_ns,1278.3
flow_partition,cell_area_um2,3372.57
flow_partition,core_area_um2,19735.5
flow_partition,die_area_um2,20458.4
flow_partition,excepted_endpoints,0
flow_partition,exceptions,4
flow_partition,hold_slack_ns,0.009537
flow_partition,period_ns,1.176
flow_partition,power_mw,16.9228
flow_partition,setup_slack_ns,0.052076
flow_partition,synth_cells,18801
flow_partition,timed_endpoints,28152
flow_partition,wire_length_um,188588
