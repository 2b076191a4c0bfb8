# LIMITS
# Every set_max_transition -clock_path of the mode's constraints is noted on
# its way to the timer, with the clocks that it names.
set limits {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lmap word $args { expr {[string match -* $word] ? [continue] : $word} }]
    lassign $values value objects
    foreach clock [get_clocks $objects] {
      dict set ::limits [get_name $clock] $value
    }
  }
  timer_set_max_transition {*}$args
}

source scripts/flat_design.tcl

if {![dict size $limits]} {
  puts "CLOCK SLEW FAILED: $::env(CHECK_SDC) sets no slew limit on clock paths in $mode"
  exit 1
}

# CLOCK TREE
# A pin is on the tree of a clock when that clock arrives there as a clock:
# the inputs and outputs of the buffers, inverters, gates and muxes that
# pass it on, and the clock pins of registers and macros.
set checked 0
set over {}
set pins {}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set limited [lmap clock $clocks { expr {[dict exists $limits $clock] ? $clock : [continue]} }]
  if {![llength $limited]} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr checked
  foreach clock $limited {
    set limit [dict get $limits $clock]
    dict incr pins $clock
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      lappend over [format "%s %.1f ps (clock %s, limit %s ps)" [get_full_name $pin] $slew $clock $limit]
    }
  }
}
dict for {clock limit} $limits {
  if {![dict exists $pins $clock]} {
    lappend over "clock $clock reaches no pin in $mode"
    continue
  }
  lassign [dict get $worst $clock] slew pin
  puts [format "clock slew %s %s: clock %s, %d pins, worst %.1f ps at %s, limit %s ps" \
    $mode $corner $clock [dict get $pins $clock] $slew $pin $limit]
}

# RESULT
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]
puts $report "clock slew $mode $corner: $checked pins, [llength $over] over the limit"
foreach line $over {
  puts $report "  $line"
}
close $report
if {[llength $over]} {
  puts "CLOCK SLEW FAILED: [llength $over] pins in $mode at $corner, first [lrange $over 0 4]"
  exit 1
}
puts "CLOCK SLEW PASSED: $mode at $corner"
