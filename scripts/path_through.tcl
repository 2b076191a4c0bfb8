source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
set modes [list func constraints/scan_exit/carbon_lrc_func.sdc]
read_libraries
read_db $::env(PROBE_DB)
source $::env(FLOW_PLATFORM)/setRC.tcl
read_corners
read_modes_after_tree
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
report_checks -scenes func -path_delay max -through [get_pins $::env(PROBE_PIN)] -fields {slew cap fanout} -format full_clock_expanded
