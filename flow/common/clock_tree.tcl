source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 7_detail_place
read_corners
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# CLOCK WIRES
# The platform prices clock wires at the resistance of the lower layers, about
# 2.7 times that of M5, on which the trunks are routed.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers, which costs hold buffers on every SRAM input. Their clock
# pins leave the net for the build and join the register tree afterwards.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams $pin
    $pin disconnect
  }
}

# TREE
# The tree starts at the clock pin on the spine side.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# SRAMS ON THE REGISTER TREE
# The SRAMs get a branch of their own: one buffer at the centre of their
# clock pins, driven by the net that feeds the leaf buffer nearest that
# centre, and one buffer at each pin. The branch adds one stage beside the
# leaf, so the SRAMs are clocked a little after the registers, which the
# write data into them needs and the read, with over 200 ps to spare, can
# give. Hung directly on the leaf's net, the SRAM pins drew a span of 116 um
# onto it, and the buffers' inputs read 110 ps of slew at the slow corner.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_clock_buffer {name input x y} {
  global block clock_root_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set leaves {}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
      lappend leaves $inst
    }
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the clock tree found"
}

set center_x 0.0
set center_y 0.0
foreach pin $srams {
  lassign [pin_center $pin] pin_x pin_y
  set center_x [expr {$center_x + $pin_x / double([llength $srams])}]
  set center_y [expr {$center_y + $pin_y / double([llength $srams])}]
}
set nearest ""
set best 0
foreach leaf $leaves {
  lassign [$leaf getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $leaf
    set best $distance
  }
}
set input [[lindex [lmap iterm [$nearest getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}] 0] getNet]
set branch [add_clock_buffer clkbuf_sram_branch $input $center_x $center_y]
puts [format "SRAM clock branch at %.1f %.1f um, on the input of %s" \
  [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}] [$nearest getName]]

set count 0
foreach pin $srams {
  lassign [pin_center $pin] pin_x pin_y
  $pin connect [add_clock_buffer clkbuf_sram_$count $branch $pin_x $pin_y]
  puts "[[$pin getInst] getName]/$sram_clock_pin on clkbuf_sram_$count"
  incr count
}
global_connect
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
# The port budgets are read again against the propagated tree. Setup is
# repaired at the slow corner and hold at the fast one, with a margin that
# flat timing across the hierarchy may take.
read_modes_after_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes 8_clock_tree "clock tree: slow corner for setup, fast for hold, placed wires, propagated clocks"
report_cts -out_file $::env(FLOW_DIR)/reports/8_clock_tree_cts.txt

save_checkpoint 8_clock_tree
