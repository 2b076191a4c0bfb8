# idle_power.tcl LIMIT_PCT IDLE.tsv WORKLOAD.tsv
# Standard-cell power leaves out the macros, whose power the limits give.
lassign $argv limit idle_file workload_file

proc read_table {path} {
  set file [open $path]
  gets $file header
  if {$header ne "level\tgroup\tinternal\tswitching\tleakage"} {
    error "idle power: $path does not start with the power table's header"
  }
  set table {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "idle power: unread line in $path: $line"
    }
    lassign $fields level group internal switching leakage
    foreach value [list $internal $switching $leakage] {
      if {![string is double -strict $value]} {
        error "idle power: unread value in $path: $line"
      }
    }
    dict set table $level $group [list $internal $switching $leakage]
  }
  close $file
  if {![dict size $table]} {
    error "idle power: $path has no rows"
  }
  return $table
}

proc milliwatts {watts} {
  format %8.3f [expr {1e3 * $watts}]
}

set runs [dict create idle [read_table $idle_file] workload [read_table $workload_file]]
set cells {}
foreach run {idle workload} {
  puts "$run run, standard cells in mW"
  puts [format "  %-16s %-9s %8s %8s %8s %8s" level group internal switch leakage total]
  set run_kinds {0.0 0.0 0.0}
  dict for {level groups} [dict get $runs $run] {
    set level_total 0.0
    dict for {group values} $groups {
      if {$group eq "macro"} {
        continue
      }
      set total [tcl::mathop::+ {*}$values]
      set level_total [expr {$level_total + $total}]
      set run_kinds [lmap sum $run_kinds value $values { expr {$sum + $value} }]
      puts [format "  %-16s %-9s %s %s %s %s" $level $group {*}[lmap value $values { milliwatts $value }] [milliwatts $total]]
    }
    puts [format "  %-16s %-9s %8s %8s %8s %s" $level "all" "" "" "" [milliwatts $level_total]]
  }
  set run_total [tcl::mathop::+ {*}$run_kinds]
  puts [format "  %-16s %-9s %s %s %s %s" "both levels" "all" {*}[lmap value $run_kinds { milliwatts $value }] [milliwatts $run_total]]
  dict set cells $run $run_total
}

set workload [dict get $cells workload]
if {$workload <= 0} {
  puts "IDLE POWER FAILED: the workload run shows no standard-cell power"
  exit 1
}
set share [expr {100.0 * [dict get $cells idle] / $workload}]
puts [format "idle standard-cell power: %.3f mW, %.1f%% of the workload's %.3f mW (limit %s%%)" \
  [expr {1e3 * [dict get $cells idle]}] $share [expr {1e3 * $workload}] $limit]
if {$share > $limit} {
  puts "IDLE POWER FAILED"
  exit 1
}
puts "IDLE POWER PASSED"
