source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 11_finish
read_corners
read_modes_after_tree
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# PORT HOLD MARGIN
# The port budgets count from the mean clock arrival at the registers. The top
# alone leaves the partitions' registers out of that mean, since they sit
# inside the partition views; timed flat across the hierarchy, the mean takes
# them in and falls earlier at the fast corner. Every input on clk then
# launches earlier against the same capture, and the descriptor inputs read
# 13.5 ps less hold flat than alone (flat timing: -2.4 ps at FF, where the
# top alone read +11.1 ps). While the repair runs, the inputs timed on clk
# start port_hold_extra earlier than the constraints say, so that their hold
# paths are repaired to the flat reading too. The final reports read the
# constraints as written.
set port_hold_extra 14

# Inputs whose hold paths start on clk in a mode's fast scene
proc clk_inputs {mode} {
  set ports {}
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes ${mode}_fast \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "" && [get_name $clock] eq "clk"} {
      dict set ports [get_full_name [get_property $path startpoint]] 1
    }
  }
  return [dict keys $ports]
}

proc worst_port_hold {mode ports} {
  set worst 1e9
  foreach path [find_timing_paths -from [get_ports $ports] -path_delay min -scenes ${mode}_fast] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Each mode's clk inputs get the earlier minimum, against the reference that
# the mode's constraints chose, with only that mode's scenes in view, as
# read_modes_after_tree reads them.
proc shift_port_holds {extra} {
  rename ::sta::scenes ::sta::all_scenes
  foreach {mode sdc} $::modes {
    set_mode $mode
    proc ::sta::scenes {} [list apply {{mode} {
      lmap scene [::sta::all_scenes] {
        expr {[$scene name] in [list $mode ${mode}_fast] ? $scene : [continue]}
      }
    }} $mode]
    set ports [clk_inputs $mode]
    if {![llength $ports]} {
      error "mode $mode: no input is timed on clk"
    }
    set before [worst_port_hold $mode $ports]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] [get_ports $ports]
    set after [worst_port_hold $mode $ports]
    puts [format "mode %s: %d inputs on clk, worst hold %.1f ps as written, %.1f ps for the repair" \
      $mode [llength $ports] $before $after]
    # The reference register is chosen again on extracted wires, and may
    # differ from the one chosen when the constraints were read by a ps or so.
    if {abs($before - $after - $extra) > 2.0} {
      error "mode $mode: the inputs' minimum delay did not move by $extra ps"
    }
  }
  rename ::sta::scenes {}
  rename ::sta::all_scenes ::sta::scenes
  set_mode $::main_mode
  set_scene $::main_mode
}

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

# The constraints are read again on extracted wires, so that each mode picks
# its reference register as sign-off does, and the shift below picks the
# same one. Read on the placement estimate, the pick differed by 3.4 ps.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
read_modes_after_tree

file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/12_eco.txt w]
set as_written [findings]
puts $report "as written: [expr {[llength $as_written] ? [join $as_written {, }] : {nothing to repair}}]"
shift_port_holds $port_hold_extra
set before [findings]
puts $report "inputs on clk $port_hold_extra ps earlier: [expr {[llength $before] ? [join $before {, }] : {nothing to repair}}]"

# REPAIR
# Fillers come out, the repairs are placed and routed incrementally, the
# touched nets are routed again in detail, and the rows are filled again.
if {[llength $before]} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin

  # Case analysis holds the scan enable in every mode, so the timer gives its
  # tree no slew, and a weak cell on it went unseen (0.376 ns at sign-off
  # against 0.32). Slews are repaired with the test ports' constants lifted.
  foreach {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode $main_mode
  set_scene $main_mode
  repair_design -slew_margin $slew_margin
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
# The constraints as written, for every mode
read_modes_after_tree
set final [findings]
puts $report "after, as written: [expr {[llength $final] ? [join $final {, }] : {nothing left}}]"
close $report
report_scenes 12_eco "ECO: slow corner for setup, fast for hold, extracted wires, propagated clocks"
write_verilog $::env(FLOW_DIR)/12_eco.v
