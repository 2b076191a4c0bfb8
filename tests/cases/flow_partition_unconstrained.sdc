source constraints/flow_partition_func.sdc
unset_output_delay -clock clk [get_ports busy]
