source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 12_eco
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)

# CONSTRAINTS
# Only this corner's cells, SRAMs and partition view are read, so that every
# arc of the view keeps this corner's delays. The driving cell of the port
# budgets is left out: the model would count it into every arc, and the chip
# times its own drivers into the pins.
set ::clock_tree_built 1
rename ::set_driving_cell ::port_set_driving_cell
proc ::set_driving_cell {args} {}
set_mode $main_mode
read_constraints [dict get $modes $main_mode]
define_scene $main_mode -mode $main_mode -liberty $::env(FLOW_LIBERTY)
rename ::set_driving_cell {}
rename ::port_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
report_checks -scene $main_mode -path_delay max -group_path_count 3 -format end
report_checks -scene $main_mode -path_delay min -group_path_count 3 -format end

# VIEW
file mkdir [file dirname $::env(VIEW_FILE)]
write_timing_model -scene $main_mode -library_name ${design}_$corner $::env(VIEW_FILE)
puts "timing view $::env(VIEW_FILE): corner $corner, mode $main_mode"
