source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 4_scan_swap

# CHECKS
read_modes
check_macros
check_supplies
# The chains are stitched after this placement, so scan inputs wait for that check.
check_constrained {*/SI}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches, placed by the pin.
buffer_ports

# PLACEMENT
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set timing [expr {$timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing -density $place_density

report_design_area
save_checkpoint 5_global_place
