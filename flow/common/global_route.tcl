source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 8_clock_tree
read_corners
read_modes_after_tree
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# GLOBAL ROUTE
# Routing stops on any overflow, since no congestion is accepted.
file mkdir $::env(FLOW_DIR)/reports
global_route -congestion_report_file $::env(FLOW_DIR)/reports/9_congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell, so the check is expected to find nothing and a finding stops the run.
set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/9_antennas.txt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes, with no diode cell to repair them"
}

# TIMING ON THE GLOBAL ROUTES
# Repairs are routed again incrementally, so that the guides stay whole.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/9_congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_scenes 9_global_route "global route: slow corner for setup, fast for hold, global-route wires, propagated clocks"

save_checkpoint 9_global_route
