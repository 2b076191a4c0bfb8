# slvt_share.tcl LIMIT_PCT LEVEL NETLIST COPIES [LEVEL NETLIST COPIES ...]
# Taps, fillers and decaps have no threshold that matters and are not counted.
lassign $argv limit
set physical {TAPCELL* FILLER* DECAP*}
set total_cells 0
set total_slvt 0
set failed 0

proc physical {master} {
  foreach pattern $::physical {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

foreach {level netlist copies} [lrange $argv 1 end] {
  set file [open $netlist]
  set counts [dict create R 0 L 0 SL 0]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> master vt]} {
      continue
    }
    if {![physical $master]} {
      dict incr counts $vt
    }
  }
  close $file

  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    puts "slvt share: no standard cells found in $netlist"
    exit 1
  }
  set slvt [dict get $counts SL]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-16s %7d cells: LVT %6d, RVT %6d, SLVT %6d (%.1f%%), %d cop%s" $level $cells \
    [dict get $counts L] [dict get $counts R] $slvt $share $copies [expr {$copies == 1 ? "y" : "ies"}]]
  if {$share > $limit} {
    set failed 1
  }
  incr total_cells [expr {$copies * $cells}]
  incr total_slvt [expr {$copies * $slvt}]
}

set share [expr {100.0 * $total_slvt / $total_cells}]
puts [format "%-16s %7d cells: SLVT %6d (%.1f%%), limit %.0f%%" "whole design" $total_cells $total_slvt $share $limit]
if {$failed || $share > $limit} {
  puts "SLVT SHARE FAILED"
  exit 1
}
puts "SLVT SHARE PASSED"
