source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 12_eco
set_thread_count $::env(FLOW_THREADS)

# CONSTRAINTS
# One corner is loaded in this session, so that the view keeps that corner's
# clock-to-output. The main mode's constraints are read without the driving
# cell of the port budgets: the top times its own drivers into the pins, and
# the model would otherwise count that cell into every arc.
set ::clock_tree_built 1
rename ::set_driving_cell ::port_set_driving_cell
proc ::set_driving_cell {args} {}
set_mode $main_mode
read_constraints [dict get $modes $main_mode]
define_scene $main_mode -mode $main_mode -liberty $::env(FLOW_LIBERTY)
rename ::set_driving_cell {}
rename ::port_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# VIEW
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
set corner $::env(VIEW_CORNER)
file mkdir [file dirname $::env(VIEW_FILE)]
write_timing_model -scene $main_mode -library_name ${design}_$corner $::env(VIEW_FILE)
puts "timing view $::env(VIEW_FILE): corner $corner, mode $main_mode"
