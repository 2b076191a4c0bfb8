# LIBRARIES
proc read_libraries {} {
  foreach lib $::env(FLOW_LIBERTY) {
    read_liberty $lib
  }
  if {[info exists ::dont_use]} {
    set_dont_use $::dont_use
  }
}

# CHECKPOINTS
proc load_checkpoint {stage} {
  read_libraries
  read_db $::env(FLOW_DIR)/$stage.odb
  source $::env(FLOW_PLATFORM)/setRC.tcl
}

proc save_checkpoint {stage} {
  write_db $::env(FLOW_DIR)/$stage.odb
  write_def $::env(FLOW_DIR)/$stage.def
}

# CONSTRAINTS
# An SDC query that matches nothing only warns in the timer, so the queries are
# made strict while a mode's file is read, and each pattern must find an object.
proc strict_query {query args} {
  set patterns {}
  if {[llength $args] && ![string match -* [lindex $args end]] &&
      [lindex $args end-1] ni {-filter -of_objects -hsc}} {
    set patterns [lindex $args end]
    set args [lrange $args 0 end-1]
  }
  set found [::loose_$query {*}$args {*}[expr {[llength $patterns] ? [list $patterns] : {}}]]
  foreach pattern $patterns {
    if {![llength [::loose_$query -quiet {*}$args $pattern]]} {
      error "constraint matches nothing: $query $pattern"
    }
  }
  return $found
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    interp alias {} ::$query {} strict_query $query
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# Every mode gets its own scene at the slow corner.
proc read_modes {} {
  foreach {mode sdc} $::modes {
    set_mode $mode
    read_constraints $sdc
    define_scene $mode -mode $mode -liberty $::env(FLOW_LIBERTY)
  }
  set_mode $::main_mode
  set_scene $::main_mode
}
