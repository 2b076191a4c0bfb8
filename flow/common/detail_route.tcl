source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 9_global_route
read_corners
read_modes_after_tree
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# DETAILED ROUTE
lassign [split $routing_layers -] lowest_layer highest_layer
file mkdir $::env(FLOW_DIR)/reports
detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
  -output_drc $::env(FLOW_DIR)/reports/10_route_drc.rpt -verbose 1
set markers [count_markers $::env(FLOW_DIR)/reports/10_route_drc.rpt]
set faults [check_wiring]
puts "detailed route: $markers markers, $faults wiring faults"

# The router's patches are lost at extraction, so the checkpoint comes first.
save_checkpoint 10_detail_route

# REPORTS
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
report_scenes 10_detail_route "detailed route: slow corner for setup, fast for hold, extracted wires, propagated clocks"
set report [open $::env(FLOW_DIR)/reports/10_route_summary.txt w]
puts $report "router markers $markers, wiring faults $faults"
close $report
