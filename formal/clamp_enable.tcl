set design $::env(FORMAL_DESIGN)
set work $::env(FORMAL_WORK)
file mkdir $work

proc verdict {status reason} {
  puts "CLAMP ENABLE $status: $reason"
  exit [expr {$status eq "PROVED" ? 0 : 1}]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc query {name selection} {
  global work
  if {[catch {yosys tee -q -o $work/$name.list select -list {*}$selection}]} {
    verdict FAILED "query $name could not run"
  }
  set found {}
  foreach line [split [string trim [read_file $work/$name.list]] "\n"] {
    if {$line ne ""} { lappend found [lindex [split $line /] end] }
  }
  return $found
}

proc query_one {name selection} {
  set found [query $name $selection]
  if {[llength $found] != 1} {
    verdict FAILED "query $name found [llength $found] objects, not 1: $found"
  }
  return [lindex $found 0]
}

# CELL MODELS
# Combinational cells and flops take their functions from the Liberty. Cells
# without one (clock gates) and the macros stay black boxes.
foreach lib $::env(FORMAL_LIBERTY) { yosys read_liberty -ignore_miss_func $lib }
foreach lib $::env(FORMAL_LIBERTY) { yosys read_liberty -lib -nooverwrite $lib }
foreach lib $::env(FORMAL_MACRO_LIBERTY) { yosys read_liberty -lib $lib }

# DESIGN
# The partition is a black box taken from the RTL, which also gives the top
# for the RTL proof.
yosys read_slang --top carbon_lrc --blackboxed-module flow_partition {*}$::env(FORMAL_SOURCES)
if {$design eq "netlist"} {
  puts "netlist: $::env(FORMAL_NETLIST)"
  yosys delete carbon_lrc
  yosys read_verilog $::env(FORMAL_NETLIST)
  yosys delete {t:FILLER*} {t:TAPCELL*}
}
yosys hierarchy -check -top carbon_lrc
yosys proc

# CLAMP ENABLES
set clamps [query clamps {c:u_clamp*u_and.u_cell}]
if {[llength $clamps] != $::env(FORMAL_CLAMPS)} {
  verdict FAILED "[llength $clamps] clamp cells found, not $::env(FORMAL_CLAMPS)"
}
set others [query clamp_types {c:u_clamp*u_and.u_cell t:AND2x*_ASAP7_75t_* %d}]
if {[llength $others] != 0} {
  verdict FAILED "clamp cells that are not AND2 cells: $others"
}

# RAIL TERM
# In the RTL it is the output flop of the rail synchronizer. In a netlist
# that flop has an inverted output, and the rail term is the output of the
# inverter on it.
if {$design eq "netlist"} {
  set rail_flop [query_one rail_flop {c:u_power.u_rail_sync.reset_out_n*}]
  set rail_qn [query_one rail_qn [list c:$rail_flop %x:+\[QN\] w:* %i]]
  set rail_inverter [query_one rail_inverter [list w:$rail_qn %co:+\[A\] t:INV* %i]]
  set rail [query_one rail [list c:$rail_inverter %x:+\[Y\] w:* %i]]
} else {
  set rail [query_one rail {w:u_power.u_rail_sync.reset_out_n}]
}
set request [query_one request {w:pwr_req}]
puts "clamp cells: [llength $clamps]"
puts "rail term: $rail"

# COUNTEREXAMPLE SIGNALS
# Shown only, so a flop that is not found is left out. A netlist flop is
# shown by its inverted output.
set labels [dict create $request pwr_req $rail "rail term" scan_mode scan_mode]
foreach flop $::env(FORMAL_FLOPS) {
  if {$design eq "netlist"} {
    set cells [query $flop [list c:$flop\$*]]
    if {[llength $cells] == 1} {
      foreach net [query $flop.qn [list c:[lindex $cells 0] %x:+\[QN\] w:* %i]] {
        dict set labels $net "$flop inverted"
      }
    }
  } else {
    foreach net [query $flop [list w:$flop]] { dict set labels $net $flop }
  }
}

# PROPERTY
# Each clamp cell becomes a probe that asserts its enable low. Every flop,
# clock gate and black box is removed, so that its outputs are free.
yosys read_slang $::env(FORMAL_PROBE)
yosys chtype -set clamp_probe {c:u_clamp*u_and.u_cell}
yosys hierarchy -check -top carbon_lrc
yosys flatten
set flops [query flops {t:$*ff* t:$*FF* t:$*latch* t:$*LATCH* t:$sr t:$_SR_*}]
yosys delete {t:$*ff*} {t:$*FF*} {t:$*latch*} {t:$*LATCH*} {t:$sr} {t:$_SR_*}
set boxes [query boxes {t:* t:$* %d}]
set unknown [query unknown_boxes {t:* t:$* %d t:flow_partition %d t:fake* %d t:ICGx* %d}]
if {[llength $unknown] != 0} {
  verdict FAILED "cells without a function that are not partitions, macros or clock gates: [lrange $unknown 0 9]"
}
yosys delete t:* {t:$*} %d
puts "free outputs: [llength $flops] flops, [llength $boxes] partitions, macros and clock gates"
yosys chformal -lower
set asserts [llength [query asserts {t:$assert}]]
if {$asserts != [llength $clamps]} {
  verdict FAILED "$asserts enable assertions, not [llength $clamps]"
}

set failures {}
foreach {name low} [list pwr_req $request "the rail term" $rail] {
  set result $work/sat_[string map {{ } _} $name].log
  set show {}
  foreach signal [dict keys $labels] { lappend show -show $signal }
  if {[catch {yosys tee -q -o $result sat -set $low 0 -prove-asserts {*}$show}]} {
    verdict FAILED "the solver did not run with $name low: see $result"
  }
  set text [read_file $result]
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    puts "with $name low: every enable low"
  } elseif {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    puts "with $name low: an enable can be high, counterexample:"
    foreach line [split $text "\n"] {
      if {[regexp {^\s+\\(\S+)\s+\S+\s+\S+\s+(\S+)$} $line -> signal value]} {
        if {[dict exists $labels $signal]} { puts "  [dict get $labels $signal] = $value" }
      }
    }
    lappend failures $name
  } else {
    verdict FAILED "no solver result with $name low: see $result"
  }
}

if {[llength $failures] > 0} {
  verdict FAILED "a clamp enable can be high while [join $failures { or }] is low"
}
verdict PROVED "all [llength $clamps] clamp enables are low whenever pwr_req or the rail term is low"
