# Settings that the partition's placement must not meet
source flow/partition/settings.tcl
set utilization 0.70
set routing_layers M2-M7
set pin_side north
set pin_channel 20.0
