# SPARE GROUPS: WINDOWS, EDIT, ROUTING AND CHECKS
# Sourced by each level's stage once it has set:
# - anchors: one {name x y with_flop} a group, in database units;
# - supply_net and ground_net: the supplies that every new cell must be on;
# - level_lines: lines that the level adds to the report;
# - check_level: a procedure that checks the level's own rules at the end.

# WINDOWS
# Free sites come from the placement, and the routed shapes on M1 to M3 cut
# them to the clear runs where a unit's pins and tie wire cross no other net.
set free [free_runs]
set shape_list [routed_shapes]
set clear [clear_runs $free $shape_list]
puts [format "free sites %.1f um of row, clear of M1 to M3 wires %.1f um (%d shapes)" \
  [microns [run_length $free]] [microns [run_length $clear]] $routed_shape_count]

global_route -start_incremental

set groups {}
set taken {}
set all_places {}
set number 0
foreach anchor $anchors {
  incr number
  lassign $anchor name ax ay with_flop
  set units [group_units $number $with_flop]
  set window [find_window $units $clear $ax $ay $taken]
  if {$window eq ""} {
    error [format "group g%02d (%s): no clear window within %.0f um of (%.3f, %.3f)" $number $name $search_radius \
      [microns $ax] [microns $ay]]
  }
  lassign $window cx cy distance places at_anchor
  set clear [use_places $clear $places]
  lappend groups [list $number $name $ax $ay $cx $cy $distance $places $at_anchor]
  lappend taken [list $cx $cy]
  lappend all_places {*}$places
}

# EDIT
# The fillers under the units come out, and every other cell keeps its place
# and status: the units go straight onto free sites, with no legalization.
set fillers_removed [remove_fillers $all_places]
set tie_nets {}
set new_insts {}
foreach group $groups {
  foreach place [lindex $group 7] {
    lassign [create_unit $place [lindex $group 0]] cells nets
    lappend new_insts {*}$cells
    lappend tie_nets {*}$nets
  }
}
global_connect
check_placement -verbose

# ROUTING AND FILL
set markers [route_ties $report_dir/1_spares_route_drc.rpt]
proc filler_count {} {
  llength [lmap inst [$::block getInsts] {expr {[is_filler $inst] ? 1 : [continue]}}]
}
set fillers_before [filler_count]
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers_added [expr {[filler_count] - $fillers_before}]

# CHECKS
set rerouted [check_edit $tie_nets $supply_net $ground_net]
set utilization_after [core_utilization]
check_level

# The router's patches are lost at extraction, so the checkpoint comes first.
save_checkpoint 1_spares
write_verilog $::env(FLOW_DIR)/1_spares.v

write_group_report $report_dir/1_spares.txt $groups $fillers_removed $fillers_added $tie_nets $rerouted $markers \
  $utilization_before $utilization_after

# TIMING
# Every mode at the slow corner for setup and the fast one for hold, on
# extracted wires
read_corners
read_modes_after_tree
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
report_scenes 1_spares "spare cells: slow corner for setup, fast for hold, extracted wires, propagated clocks"
set report [open $report_dir/1_spares.txt a]
foreach line $level_lines {
  puts $report $line
}
puts $report [exec head -4 $report_dir/1_spares_timing.txt]
close $report
puts [exec cat $report_dir/1_spares.txt]
