source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
set source $::env(ABSTRACT_SOURCE)
load_checkpoint $source
read_modes
if {$source ne "7_detail_place"} {
  read_modes_after_tree
}
set_thread_count $::env(FLOW_THREADS)

# PARTITION VIEWS FOR THE TOP
# Until the partition's routed views exist, the top is built against views
# of an earlier partition checkpoint: the outline, pins and blockages, and the
# timing of its main mode with placement parasitics. A placed partition has
# ideal clocks, and its clock pin then carries the whole tree's load, so a
# checkpoint with the tree gives the top's tree a truer sink. Each corner's
# view is written in a session of its own, with only that corner's libraries
# read, so that no view takes another corner's delays.
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)
estimate_parasitics -placement
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
write_timing_model -scene $main_mode -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
