source scripts/flat_design.tcl

# SLACK
file mkdir [file dirname $::env(CHECK_REPORT)]
report_parasitic_annotation > $::env(CHECK_REPORT).annotation
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, %d partition copies, %s clocks" \
  $mode $corner $setup $hold [llength $copies] $::env(CHECK_CLOCKS)]
puts $line
set report [open $::env(CHECK_REPORT) w]
puts $report $line
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(CHECK_REPORT)
report_checks -path_delay max -fields {slew cap input_pins fanout} >> $::env(CHECK_REPORT)
report_checks -path_delay min -fields {slew cap input_pins fanout} >> $::env(CHECK_REPORT)

set negative [lmap {check slack} [list setup $setup hold $hold] { expr {$slack < 0 ? $check : [continue]} }]
if {[llength $negative]} {
  puts "FLAT TIMING FAILED: $mode at $corner has negative [join $negative " and "] slack"
  exit 1
}
puts "FLAT TIMING PASSED: $mode at $corner"
