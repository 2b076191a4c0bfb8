name,figure,value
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
