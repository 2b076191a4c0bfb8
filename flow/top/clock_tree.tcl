source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 7_detail_place
read_corners
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at the resistance of the lower layers, about
# 2.7 times that of M5, on which the trunks are routed.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would put the top SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins leave the net for the
# build and join the register tree afterwards. The partitions stay on their
# clock gates, and their insertion delay, from their timing views, is
# balanced by the tree builder.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend pins $iterm
    $iterm disconnect
  }
  lappend srams [list $inst $pins]
}

# PARTITION CLOCK GATES
# The partitions' gates leave the tree for the build as well. They get a
# branch of their own from the root, and the registers' tree is delayed
# behind them by the partitions' insertion delay.
set clock_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set gate_pins {}
foreach {name place} $partition_places {
  set net [[[$block findInst $name] findITerm $partition_clock] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input getNet] eq $clock_net} {
        lappend gate_pins $input
        $input disconnect
      }
    }
  }
}
if {[llength $gate_pins] != [llength $partition_places] / 2} {
  error "expected one clock gate on clk for each partition, found [llength $gate_pins]"
}

# TREE
# The root is the clk pin on the south edge below the spine's centre. No gate
# is copied, so each partition's clock keeps its one gate.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones
report_cts

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own at its clock pins, driven by the net of
# the leaf buffer nearest them, so that it is clocked at the registers' depth.
# Only leaves of the ungated trunk qualify, since a leaf behind a bank's clock
# gate would gate the SRAM with that bank. The buffer is the root's size,
# since a macro's clock pins load it like a leaf's registers.
set trunk {}
set nets [list [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {$inst in $trunk} continue
    lappend trunk $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set leaves {}
foreach inst $trunk {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isSequential]} {
        lappend leaves $inst
        break
      }
    }
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the ungated clock trunk found"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set count 0
foreach sram $srams {
  lassign $sram inst pins
  lassign [pin_center [lindex $pins 0]] pin_x pin_y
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: [llength $pins] clock pins on clkbuf_sram_$count beside [$nearest getName]"
  incr count
}
global_connect
detailed_placement
check_placement -verbose

# PARTITION BRANCH
# A buffer at the clk pin drives a trunk up the channel to the spine's
# centre, with a repeater half way, and one buffer for each column of
# partitions there drives its two gates, which stand at the partitions' clock
# pins. A single span of 166 um read 83 ps of slew at the slow corner.
proc add_buffer {master name input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set gate_y 0.0
foreach pin $gate_pins {
  set gate_y [expr {$gate_y + [lindex [[$pin getInst] getLocation] 1] / double([llength $gate_pins])}]
}
set tree_loads [$clock_net getITerms]
set trunk [add_buffer $clock_root_buffer clkbuf_partitions $clock_net $root_x $root_y]
set trunk [add_buffer $clock_root_buffer clkbuf_partitions_trunk $trunk $root_x [expr {($root_y + $gate_y) / 2}]]
set spine [add_buffer $clock_root_buffer clkbuf_partitions_spine $trunk $root_x $gate_y]
foreach column {west east} {
  set pins [lmap pin $gate_pins {
    set x [lindex [[$pin getInst] getLocation] 0]
    expr {($x < $root_x) == ($column eq "west") ? $pin : [continue]}
  }]
  if {![llength $pins]} continue
  set column_x 0.0
  foreach pin $pins {
    set column_x [expr {$column_x + [lindex [[$pin getInst] getLocation] 0] / double([llength $pins])}]
  }
  set net [add_buffer $clock_root_buffer clkbuf_partitions_$column $spine $column_x $gate_y]
  foreach pin $pins {
    $pin connect $net
  }
}

# Each gate drives its partition's clock pin through a buffer beside it. The
# gate cell alone gave the pin 77 ps of slew at the slow corner.
foreach {name place} $partition_places {
  set pin [[$block findInst $name] findITerm $partition_clock]
  set gated [$pin getNet]
  set box [$pin getBBox]
  $pin disconnect
  $pin connect [add_buffer $clock_root_buffer clkbuf_${name}_clk $gated [$box xCenter] [$box yCenter]]
}

# INSERTION DELAY OF THE PARTITIONS
# A partition's registers are clocked later than its clock pin by the
# insertion delay that its slow view gives for the slew at that pin.
proc view_insertion {pin} {
  global partition_master
  foreach lib $::env(FLOW_LIBERTY) {
    if {[string match *.gz $lib]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp [format {cell\s*\(\s*"?%s"?\s*\)} $partition_master] $text]} continue
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "the view $lib gives no insertion delay"
    }
    if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
      error "the view $lib has no table $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set slew [get_property $pin slew_max_rise]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  error "no view of $partition_master among the libraries"
}

proc mean_latencies {} {
  global block partition_places partition_clock
  estimate_parasitics -placement
  set part 0.0
  set count [expr {[llength $partition_places] / 2}]
  foreach {name place} $partition_places {
    set pin [get_pins $name/$partition_clock]
    set part [expr {$part + ([get_property $pin arrival_max_rise] + [view_insertion $pin]) / $count}]
  }
  set top 0.0
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set top [expr {$top + [get_property $pin arrival_max_rise] / [llength $pins]}]
  }
  return [list $top $part]
}

# The registers' tree gets buffers at its root, one at a time, until its
# registers are clocked no earlier than the partitions' registers, within
# half a buffer's delay.
set delay_buffers 0
lassign [mean_latencies] top part
puts [format "clock latency before the delay: top registers %.1f ps, partition registers %.1f ps" $top $part]
set step 0
while {$top + $step / 2 < $part && $delay_buffers < $clock_delay_limit} {
  set net [add_buffer $clock_delay_buffer clkbuf_delay_$delay_buffers $clock_net $root_x $root_y]
  foreach iterm $tree_loads {
    $iterm connect $net
  }
  set tree_loads [lmap iterm [[$block findInst clkbuf_delay_$delay_buffers] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  incr delay_buffers
  set before $top
  lassign [mean_latencies] top part
  set step [expr {$top - $before}]
}
puts [format "clock latency after %d delay buffers: top registers %.1f ps, partition registers %.1f ps" \
  $delay_buffers $top $part]
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
# The port budgets are read again against the propagated tree. Setup is
# repaired at the slow corner and hold at the fast one.
read_modes_after_tree
estimate_parasitics -placement

# PORT BUFFERS
# Timing-driven placement can take out the buffer of an input with slack to
# spare, such as presetn, which feeds only its reset synchronizer. Every input
# that reaches logic directly gets a buffer by its pin again, which later
# repairs must keep.
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports -filter "direction == input"] {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {![get_property [get_property [get_property $pin instance] liberty_cell] is_buffer]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} continue
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  # A kept cell among the loads is freed for the insertion alone, since a
  # dont_touch load refuses the new net.
  set kept_loads {}
  foreach pin $loads {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept_loads $inst
    }
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location $location -buffer_name port_buffer]
  foreach inst $kept_loads {
    $inst setDoNotTouch 1
  }
  set_dont_touch $buffer
  puts "port buffer [get_full_name $buffer] on [get_full_name $port]"
}

# The placement stage's port buffering leaves an output whose driver is
# dont_touch, such as a kept clamp or gate, with none. Every output that a
# cell other than a buffer drives gets a buffer by its pin here, after that
# driver, whose mark is lifted for the insertion alone.
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [get_property [lindex $drivers 0] instance]
  if {[get_property [get_property $driver liberty_cell] is_buffer]} continue
  set inst [$block findInst [get_full_name $driver]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net $net -location $location -buffer_name port_buffer]
  $inst setDoNotTouch $kept
  set_dont_touch $buffer
  puts "port buffer [get_full_name $buffer] on [get_full_name $port]"
}

repair_design -slew_margin $slew_margin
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
