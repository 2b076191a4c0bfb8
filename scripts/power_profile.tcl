# DESIGN
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

set copies [get_cells -filter "ref_name == $::env(CHECK_PARTITION)" *]
if {![llength $copies]} {
  error "power: no instance of $::env(CHECK_PARTITION) in $::env(CHECK_TOP)"
}
read_spef $::env(CHECK_TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(CHECK_PARTITION_SPEF)
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY
read_vcd {*}$::env(CHECK_VCD_OPTIONS) -scope $::env(CHECK_VCD_SCOPE) $::env(CHECK_VCD)
set clock_port [get_ports $::env(CHECK_CLOCK_PORT)]
set clock_density [lindex [get_property $clock_port activity] 0]
set period [get_property [get_clocks $::env(CHECK_CLOCK_PORT)] period]
puts [format "activity: %s toggles %.4g times a ns, %.3f per period of %s ps" $::env(CHECK_CLOCK_PORT) \
  [expr {$clock_density / 1e9}] [expr {$clock_density * $period * 1e-12}] $period]

# Every leaf pin must have its activity from the dump, or from the clock
# that drives it straight from a port, or the power is a guess. A pin on no
# net, such as a spare cell's open output, switches nothing and is counted
# apart.
set unannotated {}
set pins 0
set open 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    incr open
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
    lappend unannotated [get_full_name $pin]
  }
}
puts [format "activity: %d of %d leaf pins from the dump or a clock, %d pins on no net" \
  [expr {$pins - [llength $unannotated]}] $pins $open]
if {[llength $unannotated]} {
  error "power: [llength $unannotated] pins have no activity from the dump, such as [lrange $unannotated 0 4]"
}

# GROUPS
# Each leaf cell counts once, in its level and in one group: macros, cells on
# the clock tree (clock gates and the buffers and inverters whose outputs
# carry a clock), registers, and the rest.
set clock_drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc group_of {inst} {
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    return macro
  }
  if {[get_property $inst is_clock_gate] || [dict exists $::clock_drivers [get_full_name $inst]]} {
    return clock
  }
  if {[get_property $inst is_sequential]} {
    return register
  }
  return logic
}

# Per instance figures come as JSON records of name, internal, switching,
# leakage and total, which are read back line by line.
proc instance_power {cells json} {
  report_power -instances $cells -digits 6 -format json > $json
  set records {}
  set file [open $json]
  set record {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line in {[ ] , "\{"}} {
      continue
    }
    if {[regexp {^"name": "(.*)",?$} $line -> name]} {
      set record [list name $name]
    } elseif {[regexp {^"(internal|switching|leakage|total)": ([-+0-9.eE]+),?$} $line -> key value]} {
      lappend record $key $value
    } elseif {$line in {"\}" "\},"}} {
      if {[llength $record] != 10} {
        error "power: incomplete record in $json: $record"
      }
      lappend records $record
      set record {}
    } else {
      error "power: unread line in $json: $line"
    }
  }
  close $file
  return $records
}

set levels [list $::env(CHECK_TOP) [get_cells -filter "is_hierarchical == 0" *]]
foreach copy $copies {
  lappend levels $::env(CHECK_PARTITION) $copy
}

set table {}
set sums {internal 0.0 switching 0.0 leakage 0.0}
set index 0
foreach {level cells} $levels {
  foreach record [instance_power $cells $::env(CHECK_OUT).part$index.json] {
    set group [group_of [get_cells [dict get $record name]]]
    if {![dict exists $table $level $group]} {
      dict set table $level $group {internal 0.0 switching 0.0 leakage 0.0}
    }
    foreach kind {internal switching leakage} {
      dict set table $level $group $kind [expr {[dict get $table $level $group $kind] + [dict get $record $kind]}]
      dict set sums $kind [expr {[dict get $sums $kind] + [dict get $record $kind]}]
    }
  }
  incr index
}

# The instances must add up to the design's own total.
report_power -digits 6 -format json > $::env(CHECK_OUT).design.json
set file [open $::env(CHECK_OUT).design.json]
set text [read $file]
close $file
if {![regexp {"Total": \{\s*"internal": ([-+0-9.eE]+),\s*"switching": ([-+0-9.eE]+),\s*"leakage": ([-+0-9.eE]+)} \
      $text -> internal switching leakage]} {
  error "power: no design total in $::env(CHECK_OUT).design.json"
}
foreach kind {internal switching leakage} {
  set whole [set $kind]
  set added [dict get $sums $kind]
  if {abs($whole - $added) > 0.005 * abs($whole) + 1e-12} {
    error [format "power: the instances' %s power %.4g W differs from the design's %.4g W" $kind $added $whole]
  }
}

# TABLE
# One row a level and group, in watts, the partition summed over its copies.
set out [open $::env(CHECK_OUT).tsv w]
puts $out "level\tgroup\tinternal\tswitching\tleakage"
dict for {level groups} $table {
  dict for {group values} $groups {
    puts $out [join [list $level $group [dict get $values internal] [dict get $values switching] [dict get $values leakage]] \t]
  }
}
close $out
puts "power: $::env(CHECK_OUT).tsv written"
