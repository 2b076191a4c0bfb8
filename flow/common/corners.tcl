# FAST CORNER
# Setup is timed at the slow corner, in the scenes that read_modes makes. Each
# mode gets a second scene at the fast corner, where hold is timed. The fast
# libraries must be read before the first scene is made.
proc read_corners {} {
  foreach lib $::env(FLOW_FAST_LIBERTY) {
    read_liberty $lib
  }
  if {[info exists ::dont_use]} {
    set_dont_use $::dont_use
  }
  read_modes
  foreach {mode sdc} $::modes {
    define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBERTY)
  }
  set_mode $::main_mode
  set_scene $::main_mode
}

# PROPAGATED CLOCKS
# Once the tree stands, the port budgets count from the mean arrival at the
# registers, so every mode's constraints are read again.
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  foreach {mode sdc} $::modes {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode $::main_mode
  set_scene $::main_mode
}

# REPORTS
# Setup at the slow corner and hold at the fast one, for every mode.
proc report_scenes {stage title} {
  file mkdir $::env(FLOW_DIR)/reports
  set report [open $::env(FLOW_DIR)/reports/${stage}_timing.txt w]
  puts $report $title
  foreach {mode sdc} $::modes {
    set setup [worst_slack -max -scene $mode]
    set tns [total_negative_slack -max -scene $mode]
    set hold [worst_slack -min -scene ${mode}_fast]
    set hold_tns [total_negative_slack -min -scene ${mode}_fast]
    set line [format "mode %s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" \
      $mode $setup $tns $hold $hold_tns]
    puts $line
    puts $report $line
  }
  close $report
  foreach {mode sdc} $::modes {
    report_checks -scenes $mode -path_delay max -group_path_count 20 -format end >> $::env(FLOW_DIR)/reports/${stage}_timing.txt
    report_checks -scenes ${mode}_fast -path_delay min -group_path_count 10 -format end >> $::env(FLOW_DIR)/reports/${stage}_timing.txt
  }
  report_checks -scenes $::main_mode -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
    >> $::env(FLOW_DIR)/reports/${stage}_timing.txt
  report_checks -scenes ${::main_mode}_fast -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} \
    >> $::env(FLOW_DIR)/reports/${stage}_timing.txt
  report_clock_skew -scenes $::main_mode >> $::env(FLOW_DIR)/reports/${stage}_timing.txt
  report_design_area
  report_design_area > $::env(FLOW_DIR)/reports/${stage}_area.txt
  report_cell_usage > $::env(FLOW_DIR)/reports/${stage}_cells.txt
}

# ROUTING MARKERS
# The router's report holds one "violation type" line for each marker left.
proc count_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
