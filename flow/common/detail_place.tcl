source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 6_scan_stitch
read_modes
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# REPAIR
# The scan enable is held by case analysis in the main mode but reaches every
# flop, so its net is buffered too.
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $::env(FLOW_DIR)/reports
foreach {mode sdc} $modes {
  set_mode $mode
  set_scene $mode
  set setup [worst_slack -max -scene $mode]
  set tns [total_negative_slack -max -scene $mode]
  set hold [worst_slack -min -scene $mode]
  set report [open $::env(FLOW_DIR)/reports/7_timing_$mode.txt w]
  puts $report "mode $mode, slow corner, placed wires, ideal clocks"
  puts $report "setup WNS [format %.1f $setup] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
  close $report
  report_checks -scenes $mode -path_delay max -group_path_count 50 -format end >> $::env(FLOW_DIR)/reports/7_timing_$mode.txt
  report_checks -scenes $mode -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    >> $::env(FLOW_DIR)/reports/7_timing_$mode.txt
  puts "mode $mode: setup WNS [format %.1f $setup] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
}
set_mode $main_mode
set_scene $main_mode
report_design_area
report_design_area > $::env(FLOW_DIR)/reports/7_area.txt
report_cell_usage > $::env(FLOW_DIR)/reports/7_cells.txt

save_checkpoint 7_detail_place
