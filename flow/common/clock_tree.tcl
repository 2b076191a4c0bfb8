source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 7_detail_place
read_corners
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers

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
# Each SRAM gets a buffer of its own at its clock pin, driven by the net that
# feeds the leaf buffer nearest the pin, so that it sits at the registers'
# depth. A leaf would slow its registers by the SRAM pin's 25 fF. The wire to
# the pin clocks the SRAMs about 50 ps after the registers, which the write
# data into them needs and the read, with over 200 ps to spare, can give.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

set count 0
foreach pin $srams {
  lassign [pin_center $pin] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set input [[lindex [lmap iterm [$nearest getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }] 0] getNet]
  set name "clkbuf_sram_$count"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/$sram_clock_pin on $name beside [$nearest getName]"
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
