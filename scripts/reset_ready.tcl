# desc_ready, evt_valid and apb_pready each fall with the synchronized reset,
# which rst_n or presetn clears through the synchronizer's clear arc. Each must
# fall in the cycle its reset is asserted: from the reset pin to the port
# within one period of the port's clock less the port's budget outside the
# block. CHECK_READY_PATHS holds port, reset, clock and budget in ps for each.
set sta_preset_clear_arcs_enabled 1
source scripts/flat_design.tcl

file mkdir [file dirname $::env(CHECK_REPORT)]
close [open $::env(CHECK_REPORT) w]
set failed 0
set lines {}
foreach {port reset clock budget} $::env(CHECK_READY_PATHS) {
  set_input_delay -clock $clock 0 [get_ports $reset]
  set limit [expr {[get_property [get_clocks $clock] period] - $budget}]
  set paths [find_timing_paths -path_delay max -from [get_ports $reset] -to [get_ports $port]]
  if {![llength $paths]} {
    lappend lines "reset to ready: no path from $reset to $port"
    set failed 1
    continue
  }
  set delay [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
  set verdict [expr {$delay <= $limit ? "met" : "missed"}]
  lappend lines [format "reset to ready: %s to %s %.1f ps, limit %.1f ps (%s period %.0f less %.0f), %s" \
    $reset $port $delay $limit $clock [get_property [get_clocks $clock] period] $budget $verdict]
  if {$delay > $limit} {
    set failed 1
  }
  report_checks -path_delay max -from [get_ports $reset] -to [get_ports $port] -fields {slew cap fanout} \
    >> $::env(CHECK_REPORT)
}
foreach line $lines {
  puts $line
}
if {$failed} {
  puts "RESET TO READY FAILED: $mode at $corner"
  exit 1
}
puts "RESET TO READY PASSED: $mode at $corner"
