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
# them in, and each input on clk launches at another time against the same
# capture. While the repair runs, every input on clk starts earlier than the
# constraints say, by what its hold path reads less flat than alone, so that
# the repair meets both readings. The final reports read the constraints as
# written.
# - port_hold_reading flat: each input's shift is taken from a flat reading
#   of this layout, made by the flat-timing check's loader with the
#   partition's netlist and parasitics, plus port_hold_extra.
# - otherwise: every input starts port_hold_extra earlier.
if {![info exists port_hold_reading]} {
  set port_hold_reading fixed
}
if {![info exists port_hold_extra]} {
  set port_hold_extra 14
}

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

# {port slack} of each input's worst hold path in a mode's fast scene
proc port_holds {mode ports} {
  set holds {}
  foreach port $ports {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes ${mode}_fast] {
      dict set holds $port [get_property $path slack]
    }
  }
  return $holds
}

proc worst_of {holds} {
  tcl::mathfunc::min 1e9 {*}[dict values $holds]
}

# With only one mode's scenes in view, as read_modes_after_tree reads them
proc in_mode {mode body} {
  rename ::sta::scenes ::sta::all_scenes
  set_mode $mode
  proc ::sta::scenes {} [list apply {{mode} {
    lmap scene [::sta::all_scenes] {
      expr {[$scene name] in [list $mode ${mode}_fast] ? $scene : [continue]}
    }
  }} $mode]
  catch {uplevel 1 $body} result options
  rename ::sta::scenes {}
  rename ::sta::all_scenes ::sta::scenes
  set_mode $::main_mode
  set_scene $::main_mode
  return -options $options $result
}

# FLAT READING
# The top as it stands is written with its extracted wires, and linked with
# the partition's netlist and parasitics in a session of its own for each
# mode, at the fast corner. Gives {mode {port slack}} for the inputs on clk.
proc flat_port_holds {tag} {
  if {![info exists ::env(FLOW_FLAT_PARTITION_NETLIST)]} {
    error "port_hold_reading flat: the make of this top names no partition netlist (TOP_FLAT_HOLDS)"
  }
  set dir $::env(FLOW_DIR)/flat_holds
  file mkdir $dir
  write_verilog $dir/$tag.v
  write_spef $dir/$tag.spef
  set ::env(CHECK_LIBERTY) $::env(FLOW_FLAT_LIBERTY)
  set ::env(CHECK_NETLISTS) [list $::env(FLOW_FLAT_PARTITION_NETLIST) $dir/$tag.v]
  set ::env(CHECK_TOP) $::design
  set ::env(CHECK_PARTITION) $::env(FLOW_FLAT_PARTITION)
  set ::env(CHECK_TOP_SPEF) $dir/$tag.spef
  set ::env(CHECK_PARTITION_SPEF) $::env(FLOW_FLAT_PARTITION_SPEF)
  set ::env(CHECK_PARTITION_SRAMS) $::env(FLOW_FLAT_PARTITION_SRAMS)
  set ::env(CHECK_CORNER) FF
  set ::env(CHECK_CLOCKS) propagated
  set holds {}
  foreach {mode sdc} $::modes {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_SDC) $sdc
    set ::env(FLAT_HOLDS) $dir/${tag}_$mode.txt
    file delete $::env(FLAT_HOLDS)
    exec {*}$::env(FLOW_SESSION) flow/top/flat_holds.tcl >& $dir/${tag}_$mode.log
    set file [open $::env(FLAT_HOLDS)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {![llength $lines]} {
      error "flat reading $tag, mode $mode: no input on clk"
    }
    foreach line $lines {
      if {[scan $line {%s %f} port slack] != 2} {
        error "flat reading $tag, mode $mode: unread line '$line'"
      }
      dict set holds $mode $port $slack
    }
  }
  return $holds
}

# Each mode's inputs on clk get the earlier minimum, against the reference
# that the mode's constraints chose. Gives {mode {port extra}}.
proc shift_port_holds {} {
  if {$::port_hold_reading eq "flat"} {
    set flat [flat_port_holds 11_finish]
  }
  set shifts {}
  foreach {mode sdc} $::modes {
    in_mode $mode {
      set ports [clk_inputs $mode]
      if {![llength $ports]} {
        error "mode $mode: no input is timed on clk"
      }
      set before [port_holds $mode $ports]
      set reference [at_mean_arrival clk]
      foreach port $ports {
        set extra $::port_hold_extra
        if {$::port_hold_reading eq "flat"} {
          if {![dict exists $flat $mode $port]} {
            error "mode $mode: $port has no hold path on clk in the flat reading"
          }
          set less [expr {[dict get $before $port] - [dict get $flat $mode $port]}]
          set extra [expr {max(0.0, $less) + $::port_hold_extra}]
        }
        dict set shifts $mode $port $extra
        set_input_delay {*}$reference -min [expr {-$extra}] [get_ports $port]
      }
      set after [port_holds $mode $ports]
      set moved [lmap port $ports {
        expr {[dict get $before $port] - [dict get $after $port] - [dict get $shifts $mode $port]}
      }]
      set extras [dict values [dict get $shifts $mode]]
      puts [format "mode %s: %d inputs on clk, %.1f to %.1f ps earlier, worst hold %.1f ps as written, %.1f ps for the repair" \
        $mode [llength $ports] [tcl::mathfunc::min {*}$extras] [tcl::mathfunc::max {*}$extras] \
        [worst_of $before] [worst_of $after]]
      # The reference register is chosen again on extracted wires, and may
      # differ from the one chosen when the constraints were read by a ps or so.
      if {[tcl::mathfunc::max {*}[lmap gap $moved { expr {abs($gap)} }]] > 2.0} {
        error "mode $mode: an input's minimum delay did not move by its shift"
      }
    }
  }
  return $shifts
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
set shifts [shift_port_holds]
dict for {mode extras} $shifts {
  set values [dict values $extras]
  puts $report [format "mode %s: %d inputs on clk %.1f to %.1f ps earlier (%s)" $mode [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_hold_reading]
}
set before [findings]
puts $report "inputs on clk earlier: [expr {[llength $before] ? [join $before {, }] : {nothing to repair}}]"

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
if {$port_hold_reading eq "flat"} {
  dict for {mode holds} [flat_port_holds 12_eco] {
    lassign [lsort -real -stride 2 -index 1 $holds] port worst
    puts $report [format "after, flat: mode %s worst input hold %.1f ps at %s" $mode $worst $port]
  }
}
close $report
report_scenes 12_eco "ECO: slow corner for setup, fast for hold, extracted wires, propagated clocks"
write_verilog $::env(FLOW_DIR)/12_eco.v
