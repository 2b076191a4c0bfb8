source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 10_detail_route
read_corners
read_modes_after_tree
set_thread_count $::env(FLOW_THREADS)

# FILL
# Every gap in the rows takes a filler, so that wells and implants are
# continuous for the checks of the layout.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's patches are lost at extraction, so the checkpoint comes first.
save_checkpoint 11_finish

# REPORTS
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
report_scenes 11_finish "finish: slow corner for setup, fast for hold, extracted wires, propagated clocks"
