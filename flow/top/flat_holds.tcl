# Worst hold slack of each input on clk, with both levels linked as the
# flat-timing check links them, one mode and corner per session
source scripts/flat_design.tcl

set out [open $::env(FLAT_HOLDS) w]
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -path_delay min] {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [get_name $clock] eq "clk"} {
      puts $out "[get_full_name $port] [format %.3f [get_property $path slack]]"
    }
  }
}
close $out
puts "flat holds of $mode at $corner: $::env(FLAT_HOLDS)"
