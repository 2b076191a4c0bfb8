# bad_input.tcl KIND IN OUT ARGS...
# Makes one faulty copy of a check's input, for the test that the check fails on it.
#   chain_length REPORT OUT CHAIN DELTA        a chain's length in the flow's chain report
#   tie_pin NETLIST OUT INSTANCE PIN VALUE     one pin of one instance tied to a constant
#   threshold NETLIST OUT FROM TO              every cell of one threshold renamed to another
#   die_width DEF OUT MICRONS                  the die made wider
#   drop_reset RTL OUT REGISTER                the reset assignment of one register removed
#   move_pin DEF OUT INSTANCE PIN NET          one pin of one instance taken off its net, if any, onto another
#   open_pin DEF OUT INSTANCE PIN              one pin of one instance taken off its net
#   move_cell DEF OUT INSTANCE X Y             one instance placed elsewhere, in microns
#   spare_drive NETLIST OUT SPARE OUTPUT LOAD PIN
#                                              a spare's output driving one pin of another instance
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

# The connection of one pin in a DEF's nets, taken out
proc remove_connection {text instance pin required} {
  set token "( $instance $pin )"
  set at [string first $token $text]
  if {$at < 0} {
    if {$required} {
      error "bad input: $instance $pin is on no net"
    }
    return $text
  }
  if {[string first $token $text [expr {$at + 1}]] >= 0} {
    error "bad input: $instance $pin is on more than one net"
  }
  string replace $text $at [expr {$at + [string length $token]}] ""
}

proc insert_at {text at addition} {
  string cat [string range $text 0 [expr {$at - 1}]] $addition [string range $text $at end]
}

# A netlist pin given another net
proc connect_pin {text instance pin net} {
  set at [string first " $instance " $text]
  if {$at < 0} {
    set at [string first " \\$instance " $text]
  }
  if {$at < 0} {
    error "bad input: no instance $instance"
  }
  set start [string first ".$pin\(" $text $at]
  set end [string first "\)" $text $start]
  if {$start < 0 || $start > [string first ";" $text $at]} {
    error "bad input: $instance has no pin $pin"
  }
  string replace $text $start $end ".$pin\($net\)"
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
    set text [connect_pin $text $instance $pin $value]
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
  move_pin {
    lassign $args instance pin net
    set text [remove_connection $text $instance $pin 0]
    set nets [string first "\nSPECIALNETS " $text]
    set name [regsub -all {[][{}()*+?.\\^$|]} $net {\\&}]
    if {$nets < 0 || ![regexp -indices -start $nets -- "\n\\s*- $name\[ \n\]" $text header]} {
      error "bad input: no net $net in $in"
    }
    set text [insert_at $text [expr {[lindex $header 1] + 1}] "( $instance $pin ) "]
  }
  open_pin {
    lassign $args instance pin
    set text [remove_connection $text $instance $pin 1]
  }
  move_cell {
    lassign $args instance x y
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
      error "bad input: no units in $in"
    }
    set place "[expr {round($x * $dbu)}] [expr {round($y * $dbu)}]"
    set text [replace_once $text "^(\\s*- [string map {[ \\[ ] \\]} $instance] \\S+ \\+ (?:PLACED|FIXED) \\( )\\d+ \\d+" \
      "\\1$place" "the place of $instance"]
  }
  spare_drive {
    lassign $args spare output load pin
    set net ${spare}_out
    set text [connect_pin $text $load $pin $net]
    set at [string first " $spare (" $text]
    if {$at < 0} {
      error "bad input: no spare $spare in $in"
    }
    set open [expr {$at + [string length " $spare ("]}]
    set text [insert_at $text $open ".$output\($net\),\n    "]
    # The new wire is declared ahead of its first use, among the module's first wires.
    set module [string last "\nmodule " $text $at]
    if {$module < 0 && [string match "module *" $text]} {
      set module 0
    }
    set wires [string first "\n wire " $text $module]
    if {$module < 0 || $wires < 0 || $wires > $at} {
      error "bad input: no wire declarations ahead of $spare in $in"
    }
    set text [insert_at $text [expr {$wires + 1}] " wire $net;\n"]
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
