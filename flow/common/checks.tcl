# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, upright or
# mirrored but not turned, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    foreach other $macros {
      set with [$other getBBox]
      if {[$other getName] > $name &&
          [$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] &&
          [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "macros: [llength $macros] legal"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each
# supply net is one connected grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supply pins:\n  [join [lrange $faults 0 19] "\n  "]\n  ([llength $faults] in all)"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected"
}

# CONSTRAINTS
# Every endpoint is timed in every mode. Pins named in waived, such as the scan
# inputs before the chains are stitched, are let through here. The settings
# may also let through notes of the timer by their code (accepted_notes), and,
# in the modes of stopped_clock_modes, the pins of registers and macros whose
# clock that mode's case analysis holds, and data pins fed only from such
# registers or from held pins.
proc held_by_case {pin} {
  global held_pins
  set name [get_full_name $pin]
  if {[dict exists $held_pins $name]} {
    return [dict get $held_pins $name]
  }
  dict set held_pins $name 0
  set held 0
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    set held 0
  } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
    set held 1
  } elseif {[get_property $pin direction] eq "input"} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set held [expr {$held || [held_by_case $driver]}]
    }
    foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set held [expr {$held || [held_by_case [sta::get_port_pin $port]]}]
    }
  } elseif {[get_property $pin direction] eq "output"} {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      set held [expr {$held || [held_by_case $input]}]
    }
  }
  dict set held_pins $name $held
  return $held
}

proc stopped_register {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    if {[held_by_case $clock]} {
      return 1
    }
  }
  return 0
}

proc clock_held {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  if {[stopped_register $pin]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![held_by_case $start] && ![stopped_register $start]} {
      return 0
    }
  }
  return 1
}

proc check_constrained {{waived {}}} {
  set notes [expr {[info exists ::accepted_notes] ? $::accepted_notes : {}}]
  set stopped_modes [expr {[info exists ::stopped_clock_modes] ? $::stopped_clock_modes : {}}]
  foreach {mode sdc} $::modes {
    set_mode $mode
    set_scene $mode
    set ::held_pins [dict create]
    sta::with_output_to_variable text {
      check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set faults {}
    set noted 0
    set stopped 0
    foreach line [split $text "\n"] {
      set item [string trim $line]
      if {$item eq "" ||
          [regexp {^Warning: There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $item]} {
        continue
      }
      if {[regexp {^\[WARNING ([A-Z]+-[0-9]+)\]} $item -> code] && $code in $notes} {
        incr noted
        continue
      }
      set let 0
      foreach pattern $waived {
        set let [expr {$let || [string match $pattern $item]}]
      }
      if {$let} {
        continue
      }
      if {$mode in $stopped_modes && [string first " " $item] < 0 && [clock_held $item]} {
        incr stopped
        continue
      }
      lappend faults $item
    }
    if {[llength $faults]} {
      error "mode $mode is not fully constrained:\n  [join [lrange $faults 0 19] "\n  "]\n  ([llength $faults] in all)"
    }
    puts "constraints: mode $mode has no unconstrained endpoint ($noted accepted notes, $stopped pins behind clocks held by case analysis)"
  }
  set_mode $::main_mode
  set_scene $::main_mode
}
