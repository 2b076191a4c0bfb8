source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 7_detail_place
read_modes
set_thread_count $::env(FLOW_THREADS)

# PARTITION VIEWS FOR THE TOP
# Until the partition's routed views exist, the top is placed against views
# of its placed database: the outline, pins and blockages, and the timing of
# its main mode at the slow corner with placement parasitics and ideal clocks.
file mkdir $::env(ABSTRACT_DIR)
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
write_timing_model -scene $main_mode -library_name ${design}_slow $::env(ABSTRACT_DIR)/${design}_slow.lib
