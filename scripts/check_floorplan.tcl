foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement check counts it.
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {$cell_area / $core_area}]
puts [format "utilization: %.1f%% of a %sx%s um core (target %.0f%% within %.0f points)" \
  [expr {100 * $used}] [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($used - $utilization) > $utilization_tolerance} {
  fault [format "utilization %.1f%% is off the target of %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# MACRO ROW
# Every macro stands upright or mirrored about its vertical axis, flush with
# the core edge away from the pins. Its halo has no row and lies under a hard
# placement blockage. Cells are held to the halos once they sit in rows; a
# global placement is not legal yet and is judged by rows and blockages alone.
proc pin_side {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) < $middle ? "west" : "east"}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_ys [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
puts "placement: [expr {$legal ? "legal, cells held to the halos" : "global, halos judged by rows and blockages"}]"

set halo [expr {round($macro_halo * $dbu)}]
if {[llength $macros] != [llength $macro_order]} {
  fault "[llength $macros] macros placed, [llength $macro_order] planned"
}
set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
foreach inst $row {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fault "$name is placed [$inst getOrient], not upright"
  }
  if {[$box yMax] != [$core yMax]} {
    fault "$name is not flush with the north core edge ([um [$box yMax]] against [um [$core yMax]])"
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  foreach placement_row [$block getRows] {
    if {[overlaps [$placement_row getBBox] $keep_out]} {
      fault "row [$placement_row getName] reaches into the halo of $name"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$keep_out xMin] && [$area yMin] <= [$keep_out yMin] &&
        [$area xMax] >= [$keep_out xMax] && [$area yMax] >= [$keep_out yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no hard placement blockage covers the halo of $name"
  }
  if {$legal} {
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] && [overlaps [$other getBBox] $keep_out]} {
        fault "[$other getName] lies in the halo of $name"
      }
    }
  }
}

# Neighbours face each other across a pin channel or stand back to back.
set channel [expr {round($pin_channel * $dbu)}]
for {set i 0} {$i < [llength $row] - 1} {incr i} {
  set west [lindex $row $i]
  set east [lindex $row [expr {$i + 1}]]
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  set sides "[pin_side $west] [pin_side $east]"
  if {$sides eq "east west"} {
    if {$gap < $channel} {
      fault "channel between [$west getName] and [$east getName] is [um $gap] um, less than $pin_channel"
    }
  } elseif {$sides eq "west east"} {
    if {$gap < 2 * $halo} {
      fault "[$west getName] and [$east getName] stand [um $gap] um apart, inside their halos"
    }
  } else {
    fault "pins of [$west getName] and [$east getName] face $sides, not a shared channel"
  }
}
if {[llength $row] && [pin_side [lindex $row 0]] eq "west" || [pin_side [lindex $row end]] eq "east"} {
  fault "a macro at the end of the row turns its pins to the core edge"
}

# PINS
# Signal pins on the spine side, on their layer; supply pins on the top grid layer.
set pin_layers {}
set off_layer {}
set off_edge {}
foreach bterm [$block getBTerms] {
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          fault "supply pin [$bterm getName] is on $layer"
        }
        continue
      }
      dict set pin_layers $layer 1
      if {$layer ne $pin_layer} {
        lappend off_layer [$bterm getName]
      }
      set on_edge [dict get {south {[$box yMin] == [$die yMin]} north {[$box yMax] == [$die yMax]}
        west {[$box xMin] == [$die xMin]} east {[$box xMax] == [$die xMax]}} $pin_side]
      if {![expr $on_edge]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
if {[llength $off_layer]} {
  fault "[llength $off_layer] pins are not on $pin_layer: [lrange $off_layer 0 4]"
}
if {[llength $off_edge]} {
  fault "[llength $off_edge] pins are not on the $pin_side edge: [lrange $off_edge 0 4]"
}

# LAYERS
# Nothing is drawn or routed above the partition's top layer.
set top_level [[$tech findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]
if {$top_level > [[$tech findLayer $top_layer] getRoutingLevel]} {
  fault "routing reaches [lindex [split $routing_layers -] 1], above $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        fault "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
puts "layers: signals [join $routing_layers], grid and supply pins to $supply_pin_layer, signal pins on [dict keys $pin_layers]"

# SCAN CHAINS
# Each chain is traced from its scan input, through the scan input pins of
# its flops and any buffers, to its scan output. A chain keeps to one clock
# root and one supply, and every scan flop is on exactly one chain.
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_outputs} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[set out [buffer_output $inst]] ne "" && $out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return "too deep"
}

set scan_outputs [lmap chain $scan_chains { lindex $chain 3 }]
set on_chain {}
set lengths {}
foreach chain $scan_chains {
  lassign $chain clock supply scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set roots {}
  set supplies {}
  set ended 0
  while {!$ended} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      fault "chain $scan_in splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne $scan_out} {
        fault "chain $scan_in ends at $item, not $scan_out"
      }
      set ended 1
      continue
    }
    if {[dict exists $on_chain [$item getName]]} {
      fault "[$item getName] is on chains [dict get $on_chain [$item getName]] and $scan_in"
      break
    }
    dict set on_chain [$item getName] $scan_in
    dict set roots [clock_root $item] 1
    dict set supplies [[[$item findITerm VDD] getNet] getName] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {[dict keys $roots] ne [list $clock] || [dict keys $supplies] ne [list $supply]} {
    fault "chain $scan_in crosses domains: clocks [dict keys $roots], supplies [dict keys $supplies]"
  }
  lappend lengths $length
  puts "chain $scan_in -> $scan_out: $length flops, clock [dict keys $roots], supply [dict keys $supplies]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault "scan flop [$inst getName] is on no chain"
    }
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths $lengths differ by more than one flop"
}
puts "scan: [dict size $on_chain] of $scan_flops scan flops on [llength $scan_chains] chains"

# RESULT
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED"
  foreach text [lrange $faults 0 49] {
    puts "  $text"
  }
  if {[llength $faults] > 50} {
    puts "  ... [llength $faults] faults in all"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
