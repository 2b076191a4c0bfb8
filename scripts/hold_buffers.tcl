source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
set stage $::env(HOLD_STAGE)
load_checkpoint $stage
read_corners
read_modes_after_tree
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# NETLIST WALKS
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc register_group {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs reached from a hold buffer through buffers and inverters
proc reaches_scan_input {inst} {
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [[output_net $current] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} continue
      dict set seen [$load getName] 1
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [[$load getMaster] isSequential]) || [string match scan_in* $pin]} {
        return 1
      }
      if {[is_repeater $load]} {
        lappend todo $load
      }
    }
  }
  return 0
}

# The clock gate that a register's clock pin sits behind, through the tree's buffers
proc clock_gate {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {} name
      regsub {\.u_cell$} $name {} name
      return $name
    }
    if {![is_repeater $inst]} break
    set net [input_net $inst]
  }
  return ungated
}

# Early and late arrival of the rising clock edge at a pin in a scene
proc edge_arrival {pin scene} {
  global arrivals
  set key "[get_full_name $pin] $scene"
  if {![info exists arrivals($key)]} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    set arrivals($key) [list $early $late]
  }
  return $arrivals($key)
}

proc mid_arrival {pin scene} {
  lassign [edge_arrival $pin $scene] early late
  expr {($early + $late) / 2}
}

proc register_mean {clock scene} {
  global means
  if {![info exists means($clock,$scene)]} {
    set means($clock,$scene) [mean_clock_arrival $clock $scene]
  }
  return $means($clock,$scene)
}

proc register_clock_pin {pin} {
  lindex [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] 0
}

# HOLD BUFFERS
set buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {![is_hold $inst] || $cell eq "" || ![get_property $cell is_buffer] ||
      [input_net $inst] eq "NULL" || [output_net $inst] eq "NULL"} {
    error "unknown instance [$inst getName] ([[$inst getMaster] getName]) among the hold buffers"
  }
  lappend buffers $inst
}
if {![llength $buffers]} {
  error "no hold buffer in $stage"
}

# WORST HOLD PATH THROUGH EACH BUFFER
# Every fast scene is searched, and the least slack decides the path.
set fast_scenes [lmap {mode sdc} $modes { string cat $mode _fast }]
set found {}
foreach inst $buffers {
  set name [$inst getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst {}
  foreach scene $fast_scenes {
    foreach path [find_timing_paths -through $output -path_delay min -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[llength $worst] && $slack >= [dict get $worst slack]} continue
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set capture [get_property $path endpoint_clock_pin]
      set buffered 0.0
      set previous 0.0
      set points [get_property $path points]
      set origin [get_property [lindex $points 0] arrival]
      foreach point $points {
        set arrival [get_property $point arrival]
        if {[regexp {^hold[0-9]+/} [get_full_name [get_property $point pin]]] &&
            [get_property [get_property $point pin] direction] eq "output"} {
          set buffered [expr {$buffered + $arrival - $previous}]
        }
        set previous $arrival
      }
      set worst [dict create slack $slack scene $scene buffered $buffered \
        clock [get_name [get_property $path startpoint_clock]] \
        port [get_property $start is_port] start [get_full_name $start] end [get_full_name $end] \
        capture [expr {$capture eq "" ? "" : [get_full_name $capture]}] \
        crpr [expr {[$path check_crpr] * 1e12}] hold [expr {[$path margin] * 1e12}] \
        origin $origin arrival [expr {[$path data_arrival_time] * 1e12}]]
      if {![get_property $start is_port]} {
        set launch [register_clock_pin $start]
        if {$launch eq ""} {
          error "unknown instance: [get_full_name $start] starts the hold path through $name and has no clock pin"
        }
        dict set worst launch [get_full_name $launch]
      }
      if {$capture eq "" && ![get_property $end is_port]} {
        error "unknown instance: [get_full_name $end] ends the hold path through $name and has no clock pin"
      }
    }
  }
  if {![llength $worst]} {
    error "hold buffer $name is on no hold path in [join $fast_scenes {, }]"
  }
  dict set found $name $worst
}

# CLASSES
# Inputs first, then scan paths by their stitch, then the skid and broadcast
# registers of the descriptor ingress, and the rest by endpoint.
set classes {}
dict for {name path} $found {
  set end_instance [regsub {/[^/]*$} [dict get $path end] {}]
  if {[dict get $path port]} {
    set class [expr {[string match desc_* [dict get $path start]] ? "descriptor inputs" : "other inputs"}]
  } elseif {[reaches_scan_input [$block findInst $name]] || [string match */SI [dict get $path end]]} {
    set class "chain links"
  } elseif {[regexp {^u_ingress\.(entry[01]|dl_data)\[} $end_instance]} {
    set class "skid registers"
  } else {
    set class "other"
  }
  dict lappend classes $class $name
}

# REPORT
proc counted {list} {
  set counts {}
  foreach item $list {
    dict incr counts $item
  }
  lsort -stride 2 -index 1 -integer -decreasing $counts
}

proc listed {list} {
  join [lmap {item count} [counted $list] { string cat $item " " $count }] ", "
}

proc average {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

set lines [list "hold buffers in $stage: [llength $buffers], wires [expr {$routed ? "extracted" : "estimated from placement"}], constraints as written"]
set total 0
foreach class {"descriptor inputs" "other inputs" "skid registers" "chain links" "other"} {
  if {![dict exists $classes $class]} {
    lappend lines [format "%-18s %5d" $class 0]
    continue
  }
  set names [dict get $classes $class]
  incr total [llength $names]
  set worst {}
  set unbuffered {}
  set ends {}
  set end_pins {}
  set starts {}
  set capture_gates {}
  set launch_gates {}
  set figures {}
  set offsets {}
  foreach name $names {
    set path [dict get $found $name]
    if {![llength $worst] || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
    lappend unbuffered [expr {[dict get $path slack] - [dict get $path buffered]}]
    set end [dict get $path end]
    lappend end_pins $end
    lappend ends [register_group [expr {[dict get $path capture] eq "" ? $end : [regsub {/[^/]*$} $end {}]}]]
    lappend starts [register_group [regsub {/[^/]*$} [dict get $path start] {}]]
    if {[dict get $path capture] eq ""} continue
    set capture [get_pins [dict get $path capture]]
    set clock [dict get $path clock]
    set capture_gate [clock_gate $capture]
    lappend capture_gates $capture_gate
    set launch_gate ""
    if {[dict exists $path launch]} {
      set launch [get_pins [dict get $path launch]]
      set launch_gate [clock_gate $launch]
      lappend launch_gates $launch_gate
    }
    foreach {corner scene} [list FF ${main_mode}_fast SS $main_mode] {
      set mean [register_mean $clock $scene]
      set at [mid_arrival $capture $scene]
      set from [expr {[dict exists $path launch] ? [mid_arrival $launch $scene] : $mean}]
      dict lappend figures $corner,capture $at
      dict lappend figures $corner,launch $from
      dict lappend figures $corner,mean $mean
      dict lappend offsets capture,$capture_gate,$corner [expr {$at - $mean}]
      if {$launch_gate ne ""} {
        dict lappend offsets launch,$launch_gate,$corner [expr {$from - $mean}]
      }
    }
    # Late capture less early launch after the common path, in the scene that
    # timed the path. An input launches at its first point, which is the
    # reference register's early arrival plus the zero minimum input delay.
    set scene [dict get $path scene]
    set late [lindex [edge_arrival $capture $scene] 1]
    set early [expr {[dict exists $path launch] ? [lindex [edge_arrival $launch $scene] 0] : [dict get $path origin]}]
    dict lappend figures window [expr {$late - $early + [dict get $path crpr]}]
    dict lappend figures hold [dict get $path hold]
    dict lappend figures data [expr {[dict get $path arrival] - $early - [dict get $path buffered]}]
  }
  lappend lines [format "%-18s %5d buffers, %d endpoints, worst hold %+.1f ps at FF (%s, %s), least %+.1f ps less the buffers' own delay" \
    $class [llength $names] [llength [lsort -unique $end_pins]] [dict get $worst slack] [dict get $worst scene] \
    [dict get $worst end] [tcl::mathfunc::min {*}$unbuffered]]
  if {[dict exists $figures window]} {
    foreach corner {FF SS} {
      set capture [average [dict get $figures $corner,capture]]
      set launch [average [dict get $figures $corner,launch]]
      set mean [average [dict get $figures $corner,mean]]
      lappend lines [format "  clock at %s: endpoints %.1f ps, launch %.1f ps, spread %+.1f ps; register mean %.1f ps, endpoints %+.1f ps from it" \
        $corner $capture $launch [expr {$capture - $launch}] $mean [expr {$capture - $mean}]]
    }
    set window [dict get $figures window]
    lappend lines [format "  hold check at FF: late capture less early launch after the common path %.1f ps (most %.1f), library hold %.1f ps, data path less the buffers %.1f ps" \
      [average $window] [tcl::mathfunc::max {*}$window] [average [dict get $figures hold]] [average [dict get $figures data]]]
    foreach side {capture launch} {
      set gates [set ${side}_gates]
      if {![llength $gates]} continue
      lappend lines "  $side gates, buffers and registers' arrival from the mean at FF and SS: [join [lmap {gate count} [counted $gates] {
        format "%s %d (%+.1f, %+.1f)" $gate $count [average [dict get $offsets $side,$gate,FF]] [average [dict get $offsets $side,$gate,SS]]
      }] {, }]"
    }
  }
  lappend lines "  endpoints: [listed $ends]"
  lappend lines "  starts: [listed $starts]"
}
if {$total != [llength $buffers]} {
  error "[expr {[llength $buffers] - $total}] hold buffers in no class"
}
lappend lines [format "%-18s %5d" total $total]
puts [join $lines \n]
