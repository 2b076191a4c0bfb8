source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 11_finish
read_corners
read_modes_after_tree
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# FINDINGS
# The last misses on the routed database are taken from extracted wires:
# setup at the slow corner, hold with its margin at the fast one, and the
# router's markers.
proc findings {} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
  set found {}
  foreach {mode sdc} $::modes {
    set setup [worst_slack -max -scene $mode]
    set hold [worst_slack -min -scene ${mode}_fast]
    if {$setup < 0} {
      lappend found "setup in $mode at [format %.1f $setup] ps"
    }
    if {$hold < $::hold_margin} {
      lappend found "hold in $mode at [format %.1f $hold] ps"
    }
  }
  return $found
}

# Extraction drops the router's patches, so the routed database is written
# first, as it stands, and again only after a repair.
save_checkpoint 12_eco

file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/12_eco.txt w]
set before [findings]
puts $report "before: [expr {[llength $before] ? [join $before {, }] : {nothing to repair}}]"

# REPAIR
# Fillers come out, the repairs are placed and routed incrementally, the
# touched nets are routed again in detail, and the rows are filled again.
if {[llength $before]} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  lassign [split $routing_layers -] lowest_layer highest_layer
  detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
    -output_drc $::env(FLOW_DIR)/reports/12_route_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set markers [count_markers $::env(FLOW_DIR)/reports/12_route_drc.rpt]
  puts $report "router markers after the repair: $markers"
  save_checkpoint 12_eco
}

# REPORTS
set after [findings]
puts $report "after: [expr {[llength $after] ? [join $after {, }] : {nothing left}}]"
close $report
report_scenes 12_eco "ECO: slow corner for setup, fast for hold, extracted wires, propagated clocks"
write_verilog $::env(FLOW_DIR)/12_eco.v
