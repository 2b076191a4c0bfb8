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

# SPARE CELLS
# Spares (spare_*) and their ties stand apart from the logic. Every spare input
# is on a net of its own, driven by a tie of the spare's own, every output is
# open, and no pin of either is on a clock net. They stand in the level's own
# rows, clear of every macro and partition, on the level's always-on supply.
set spare_supply [expr {$::env(CHECK_LEVEL) eq "top" ? "VDD_AON" : "VDD"}]
set spare_ground VSS
set spares {}
set ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match *_tie?? [$inst getName]]} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}

set used_names [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
if {![llength $spares] && ![llength $ties]} {
  puts "spares: none"
  if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "required"} {
    fault "the layout holds no spare cells"
  }
  foreach name $used_names {
    fault "$name is listed as a used spare, but the layout holds no spare of that name"
  }
} else {
  # Clock nets: those the clock tree marks as such, every net on the clock pin
  # of a cell or macro other than a spare, and back from these through each
  # driver's clock input, or its only input, up to the ports.
  proc is_clock_pin {iterm} {
    expr {![string match spare_* [[$iterm getInst] getName]] && ([[$iterm getMTerm] getSigType] eq "CLOCK" ||
      ([[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk CLK}))}
  }
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_clock_pin $iterm]} {
        dict set clock_nets [$net getName] $net
        break
      }
    }
  }
  set queue [dict values $clock_nets]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver_inputs [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      set clock_inputs [lmap pin $driver_inputs { expr {[is_clock_pin $pin] ? $pin : [continue]} }]
      if {[llength $clock_inputs]} {
        set driver_inputs $clock_inputs
      } elseif {[llength $driver_inputs] != 1} {
        continue
      }
      foreach pin $driver_inputs {
        set source [$pin getNet]
        if {$source ne "NULL" && ![dict exists $clock_nets [$source getName]]} {
          dict set clock_nets [$source getName] $source
          lappend queue $source
        }
      }
    }
  }

  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

  set groups {}
  set inputs 0
  set tied 0
  set outputs 0
  set driven 0
  set clocked 0
  set boxed 0
  foreach inst [concat $spares $ties] {
    set name [$inst getName]
    if {[regexp {^spare_(g\d+)_} $name -> group]} {
      dict set groups $group 1
    } else {
      fault "spare $name has no group in its name"
    }

    # Supply
    foreach {pin wanted} [list VDD $spare_supply VSS $spare_ground] {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$found ne $wanted} {
        fault "spare $name pin $pin is on $found, not $wanted"
      }
    }

    # Rows and macros
    set box [$inst getBBox]
    set in_row 0
    if {[dict exists $row_spans [$box yMin]]} {
      foreach span [dict get $row_spans [$box yMin]] {
        lassign $span x0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] == $y1} {
          set in_row 1
        }
      }
    }
    if {!$in_row} {
      fault [format "spare %s at (%.3f, %.3f) is not in a row" $name [um [$box xMin]] [um [$box yMin]]]
    }
    foreach other $blocks {
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        fault [format "spare %s at (%.3f, %.3f) is inside the box of %s" $name [um [$box xMin]] [um [$box yMin]] [$other getName]]
        incr boxed
      }
    }

    # Clock nets
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        fault "spare $name pin [[$iterm getMTerm] getName] is on clock net [$net getName]"
        incr clocked
      }
    }
  }

  # SPARES IN USE
  # CHECK_SPARES_USED names the spares that a metal change has taken into the
  # logic. Each must be a spare of the layout with every input on a live net,
  # its output loaded and its own ties left open. Every other spare keeps the
  # rules of a free spare below.
  set spare_names [lmap inst $spares { $inst getName }]
  foreach name $used_names {
    if {$name ni $spare_names} {
      fault "$name is listed as a used spare, but the layout holds no spare of that name"
    }
  }
  proc is_tie {inst} {
    expr {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}
  }
  set live 0
  set used_inputs 0
  set loaded 0
  set open_ties 0
  set used_ties 0
  foreach inst $spares {
    set name [$inst getName]
    if {$name ni $used_names} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set loads {}
        if {$net ne "NULL"} {
          set loads [lmap other [$net getITerms] {
            expr {[$other getInst] ne $inst && [$other isInputSignal] ? $other : [continue]}
          }]
          lappend loads {*}[lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]
        }
        if {![llength $loads]} {
          fault "used spare $name output $pin drives no load[expr {$net eq "NULL" ? "" : " on net [$net getName]"}]"
        } else {
          incr loaded
        }
        continue
      }
      incr used_inputs
      if {$net eq "NULL"} {
        fault "used spare $name input $pin is open"
        continue
      }
      set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
      set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
      set constant 0
      foreach driver $drivers {
        if {![is_tie $driver]} {
          continue
        }
        set constant 1
        set tie [$driver getName]
        if {[string match ${name}_tie?? $tie]} {
          fault "used spare $name input $pin is still on its tie $tie (net [$net getName])"
        } elseif {[string match spare_* $tie]} {
          fault "used spare $name input $pin is on net [$net getName] of $tie, the tie of another spare"
        } else {
          fault "used spare $name input $pin is on net [$net getName], held constant by $tie"
        }
      }
      if {![llength $drivers] && ![llength $ports]} {
        fault "used spare $name input $pin is on net [$net getName], which has no driver"
      } elseif {!$constant && ![dict exists $clock_nets [$net getName]]} {
        incr live
      }
    }
  }

  # A used spare's ties stay in place with nothing on their outputs.
  foreach inst $ties {
    set name [$inst getName]
    set owner [regsub {_tie..$} $name {}]
    if {$owner ni $used_names} {
      continue
    }
    incr used_ties
    set held {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set held [lmap other [$net getITerms] {
        expr {[$other getInst] eq $inst ? [continue] : "[[$other getInst] getName]/[[$other getMTerm] getName]"}
      }]
      lappend held {*}[lmap bterm [$net getBTerms] { string cat "port " [$bterm getName] }]
      if {[llength $held]} {
        fault "tie $name of used spare $owner is not open: net [$net getName] holds [join [lrange $held 0 2] {, }]"
      }
    }
    incr open_ties [expr {![llength $held]}]
  }

  # FREE SPARES
  # Inputs on ties, outputs open
  set free [lmap inst $spares { expr {[$inst getName] in $used_names ? [continue] : $inst} }]
  foreach inst $free {
    set name [$inst getName]
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {$net ne "NULL"} {
          fault "spare $name output $pin is on net [$net getName]"
          incr driven
          foreach other [$net getITerms] {
            set in_use [expr {$in_use || ([$other getInst] ne $inst && [$other isInputSignal])}]
          }
          set in_use [expr {$in_use || [llength [$net getBTerms]]}]
        }
        continue
      }
      incr inputs
      if {$net eq "NULL"} {
        fault "spare $name input $pin is open, not on a tie"
        continue
      }
      set others {}
      set drivers {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[$other isOutputSignal] && [is_tie $owner] && [string match ${name}_tie?? [$owner getName]]} {
          lappend drivers [$owner getName]
        } else {
          lappend others "[$owner getName]/[[$other getMTerm] getName]"
          set in_use [expr {$in_use || [$other isOutputSignal]}]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
        set in_use [expr {$in_use || [$bterm getIoType] eq "INPUT"}]
      }
      if {[llength $drivers] != 1} {
        fault "spare $name input $pin is not on a tie of its own: net [$net getName] is driven by\
          [expr {[llength $drivers] ? [join $drivers {, }] : "no tie of the spare"}]"
      }
      if {[llength $others] > 3} {
        set others [list {*}[lrange $others 0 2] "[expr {[llength $others] - 3}] more"]
      }
      if {[llength $others]} {
        fault "spare $name input $pin shares net [$net getName] with [join $others {, }]"
      } else {
        incr tied [expr {[llength $drivers] == 1}]
      }
    }
    if {$in_use} {
      fault "spare $name is in use but not listed as used"
    }
  }

  # Each tie drives its own spare alone
  foreach inst $ties {
    set name [$inst getName]
    set owner [regsub {_tie..$} $name {}]
    if {$owner in $used_names} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fault "tie $name drives no net"
        continue
      }
      set loads [lmap other [$net getITerms] {
        expr {[[$other getInst] getName] in [list $name $owner] ? [continue] : "[[$other getInst] getName]/[[$other getMTerm] getName]"}
      }]
      lappend loads {*}[lmap bterm [$net getBTerms] { string cat "port " [$bterm getName] }]
      if {[llength $loads]} {
        fault "tie $name drives [join [lrange $loads 0 2] {, }] on net [$net getName], beside its spare"
      }
    }
  }
  puts [format "spares: %d cells and %d ties in %d groups, on %s and %s" [llength $spares] [llength $ties] \
    [dict size $groups] $spare_supply $spare_ground]
  puts "spares: $tied of $inputs inputs on ties of their own, $driven of $outputs outputs connected"
  if {[llength $used_names]} {
    puts "spares: [llength $used_names] used ([join $used_names {, }]), $live of $used_inputs inputs on live nets,\
      $loaded loaded outputs, $open_ties of $used_ties ties open"
  }
  puts "spares: $clocked pins on the [dict size $clock_nets] clock nets, $boxed cells in the [llength $blocks] macro boxes"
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
