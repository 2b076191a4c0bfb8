source constraints/flow_partition_func.sdc
set_false_path -to [get_ports event_valid]
