# bad_input.tcl KIND IN OUT ARGS...
# Makes one faulty copy of a check's input, for the test that the check fails on it.
#   chain_length REPORT OUT CHAIN DELTA        a chain's length in the flow's chain report
#   tie_pin NETLIST OUT INSTANCE PIN VALUE     one pin of one instance tied to a constant
#   threshold NETLIST OUT FROM TO              every cell of one threshold renamed to another
#   die_width DEF OUT MICRONS                  the die made wider
#   drop_reset RTL OUT REGISTER                the reset assignment of one register removed
lassign $argv kind in out
set args [lrange $argv 3 end]

set file [open $in]
set text [read $file]
close $file

proc replace_once {text pattern replacement what} {
  set count [regsub -line -- $pattern $text $replacement text]
  if {$count != 1} {
    error "bad input: $what matches $count places, not one"
  }
  return $text
}

switch -- $kind {
  chain_length {
    lassign $args chain delta
    set pattern "^(chain scan_in\\\[$chain\\\] \\S+ clock \\S+ supply \\S+ length )(\\d+)"
    if {![regexp -line -- $pattern $text -> head length]} {
      error "bad input: no chain $chain in $in"
    }
    set text [replace_once $text $pattern "\\1[expr {$length + $delta}]" "chain $chain"]
  }
  tie_pin {
    lassign $args instance pin value
    set at [string first " $instance " $text]
    if {$at < 0} {
      set at [string first " \\$instance " $text]
    }
    if {$at < 0} {
      error "bad input: no instance $instance in $in"
    }
    set start [string first ".$pin\(" $text $at]
    set end [string first "\)" $text $start]
    if {$start < 0 || $start > [string first ";" $text $at]} {
      error "bad input: $instance has no pin $pin in $in"
    }
    set text [string replace $text $start $end ".$pin\($value\)"]
  }
  threshold {
    lassign $args from to
    set count [regsub -all -- "_ASAP7_75t_$from\\M" $text "_ASAP7_75t_$to" text]
    if {!$count} {
      error "bad input: no cell of threshold $from in $in"
    }
  }
  die_width {
    lassign $args microns
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu] ||
        ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1]} {
      error "bad input: no units or die area in $in"
    }
    set wider [expr {$x1 + round($microns * $dbu)}]
    set text [replace_once $text {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} "DIEAREA ( $x0 $y0 ) ( $wider $y1 )" "DIEAREA"]
  }
  drop_reset {
    lassign $args register
    set text [replace_once $text "^\\s*$register <= \[^;\]*;\\s*\$\\n" "" "the first assignment of $register"]
  }
  default {
    error "bad input: unknown kind $kind"
  }
}

file mkdir [file dirname $out]
set file [open $out w]
puts -nonewline $file $text
close $file
puts "bad input: $kind [join $args] in $out"
