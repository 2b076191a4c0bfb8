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
# inputs before the chains are stitched, are let through here.
proc check_constrained {{waived {}}} {
  foreach {mode sdc} $::modes {
    set_mode $mode
    set_scene $mode
    sta::with_output_to_variable text {
      check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set faults {}
    foreach line [split $text "\n"] {
      set item [string trim $line]
      if {$item eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $item]} {
        continue
      }
      set let 0
      foreach pattern $waived {
        set let [expr {$let || [string match $pattern $item]}]
      }
      if {!$let} {
        lappend faults $item
      }
    }
    if {[llength $faults]} {
      error "mode $mode is not fully constrained:\n  [join [lrange $faults 0 19] "\n  "]\n  ([llength $faults] in all)"
    }
    puts "constraints: mode $mode has no unconstrained endpoint"
  }
  set_mode $::main_mode
  set_scene $::main_mode
}
