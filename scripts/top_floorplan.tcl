foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  expr {$value / double($::dbu)}
}
proc level_of {layer} {
  [$::tech findLayer $layer] getRoutingLevel
}

# LAYERS
# Signal wires and pins keep to the level's top layer. Supply wires above it
# are allowed only where the level has its own supply layers.
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc check_layers {signal_top supply_top} {
  set signal_level [level_of $signal_top]
  set supply_level [level_of $supply_top]
  set highest {}
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_level : $signal_level}]
    set shapes {}
    if {[$net getWire] ne "NULL"} {
      $::wire_shapes begin [$net getWire]
      while {[$::wire_shapes next $::shape]} {
        if {![$::shape isVia]} {
          lappend shapes [$::shape getTechLayer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend shapes [$box getTechLayer]
        }
      }
    }
    foreach layer $shapes {
      dict set highest [expr {$supply ? "supply" : "signal"}] [$layer getName] 1
      if {[$layer getRoutingLevel] > $limit} {
        fault "[expr {$supply ? "supply" : "signal"}] net [$net getName] has wiring on [$layer getName], above\
          [expr {$supply ? $supply_top : $signal_top}]"
        break
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > ($supply ? $supply_level : $signal_level)} {
          fault "pin [$bterm getName] is on [$layer getName]"
        }
      }
    }
  }
  foreach kind {signal supply} {
    set layers [expr {[dict exists $highest $kind] ? [lsort [dict keys [dict get $highest $kind]]] : "none"}]
    puts "layers: $kind wiring on $layers"
  }
}

if {$::env(CHECK_LEVEL) eq "partition"} {
  # UTILIZATION
  # Cells, taps and macros over the core, as the sign-off placement check counts it.
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set used [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  puts [format "partition utilization: %.1f%% of a %.3f x %.3f um core, target %s%% within %s points" \
    $used [um [$core dx]] [um [$core dy]] $::env(CHECK_UTILIZATION) $::env(CHECK_UTILIZATION_TOLERANCE)]
  if {abs($used - $::env(CHECK_UTILIZATION)) > $::env(CHECK_UTILIZATION_TOLERANCE)} {
    fault [format "partition utilization %.1f%% is off the target of %s%%" $used $::env(CHECK_UTILIZATION)]
  }
  check_layers $::env(CHECK_SIGNAL_TOP) $::env(CHECK_SUPPLY_TOP)
} else {
  # OUTLINE
  puts [format "die: %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
  if {[$die dx] != [$die dy]} {
    fault [format "the die is %.3f x %.3f um, not square" [um [$die dx]] [um [$die dy]]]
  }

  # PARTITIONS
  # Four copies in two columns and two rows, the spine between the rows and
  # the channel between the columns.
  set copies [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(CHECK_PARTITION) ? $inst : [continue]}
  }]
  set columns [lsort -integer -unique [lmap inst $copies { [$inst getBBox] xMin }]]
  set rows [lsort -integer -unique [lmap inst $copies { [$inst getBBox] yMin }]]
  if {[llength $copies] != 4 || [llength $columns] != 2 || [llength $rows] != 2} {
    fault "[llength $copies] partitions in [llength $columns] columns and [llength $rows] rows, not 2x2"
  } else {
    set places {}
    foreach inst $copies {
      dict set places [[$inst getBBox] xMin],[[$inst getBBox] yMin] [$inst getName]
    }
    if {[dict size $places] != 4} {
      fault "two partitions stand on the same place"
    }
    set west [lmap inst $copies { expr {[[$inst getBBox] xMin] == [lindex $columns 0] ? [[$inst getBBox] xMax] : [continue]} }]
    set channel [expr {[lindex $columns 1] - [tcl::mathfunc::max {*}$west]}]
    set south [lmap inst $copies { expr {[[$inst getBBox] yMin] == [lindex $rows 0] ? [[$inst getBBox] yMax] : [continue]} }]
    set spine_low [tcl::mathfunc::max {*}$south]
    set spine_high [lindex $rows 1]
    puts [format "partitions: 2x2, channel %.3f um (at most %s), spine %.3f um" [um $channel] \
      $::env(CHECK_CHANNEL) [um [expr {$spine_high - $spine_low}]]]
    if {$channel < 0 || [um $channel] > $::env(CHECK_CHANNEL)} {
      fault [format "the channel between the partition columns is %.3f um" [um $channel]]
    }

    # Every signal pin of a copy lies on the edge that faces the spine.
    foreach inst $copies {
      set box [$inst getBBox]
      set facing [expr {[$box yMin] >= $spine_high ? "south" : "north"}]
      set edge [expr {$facing eq "south" ? [$box yMin] : [$box yMax]}]
      set away 0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        incr pins
        set pin [$iterm getBBox]
        if {[$pin yMin] > $edge + $dbu || [$pin yMax] < $edge - $dbu} {
          incr away
        }
      }
      puts "partition [$inst getName]: [$inst getOrient], $pins signal pins, [expr {$pins - $away}] on its $facing edge facing the spine"
      if {$away} {
        fault "$away signal pins of [$inst getName] are not on its $facing edge, which faces the spine"
      }
    }
  }

  # PIN SIDES
  set sides {}
  foreach {pattern side} $::env(CHECK_PIN_SIDES) {
    dict set sides $pattern $side
  }
  set off_side {}
  set counts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach pattern [dict keys $sides] {
      if {[string match $pattern $name]} {
        set side [dict get $sides $pattern]
        break
      }
    }
    if {$side eq ""} {
      fault "port $name has no side in the targets"
      continue
    }
    dict incr counts $side
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_edge [dict get [list south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
          west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] $side]
        if {!$on_edge} {
          lappend off_side "$name ($side)"
        }
      }
    }
  }
  puts "pins: [join [lmap {side count} $counts { string cat "$count $side" }] {, }]"
  if {[llength $off_side]} {
    fault "[llength $off_side] pins are off their edge: [lrange $off_side 0 5]"
  }
  check_layers $::env(CHECK_SIGNAL_TOP) $::env(CHECK_SUPPLY_TOP)
}

# RESULT
if {[llength $faults]} {
  puts "FLOORPLAN TARGETS FAILED"
  foreach text [lrange $faults 0 29] {
    puts "  $text"
  }
  if {[llength $faults] > 30} {
    puts "  ... [llength $faults] faults in all"
  }
  exit 1
}
puts "FLOORPLAN TARGETS PASSED"
