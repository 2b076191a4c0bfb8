# SPARE GROUPS
# Procedures of the spare-cell ECO that both levels share. A level's stage
# sets the group count and anchors, and these procedures find a clear window
# for each group, place the group there with every other cell locked, tie its
# inputs, route only the new tie nets and check the result.

# GROUP CONTENTS
# Each spare stands beside a tie cell of its own (tie low on its left), so that
# a metal fix cuts only the tie of the spare it takes into use. The
# asynchronous flop also has a tie high on its right, for its active-low set
# and clear. All are of the threshold that most of the logic uses.
set spare_kinds {
  inv       INVx2_ASAP7_75t_R       2
  nand2     NAND2x1_ASAP7_75t_R     2
  nor2      NOR2x1_ASAP7_75t_R      2
  and2      AND2x2_ASAP7_75t_R      1
  or2       OR2x2_ASAP7_75t_R       1
  ao21      AO21x1_ASAP7_75t_R      1
  oa21      OA21x2_ASAP7_75t_R      1
  buf       BUFx4_ASAP7_75t_R       1
  sdfh      SDFHx1_ASAP7_75t_R      1
}
set spare_flop_kind {dffasrhqn DFFASRHQNx1_ASAP7_75t_R 1}
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R
set tied_high_pins {SETN RESETN}
set clear_layers {M1 M2 M3}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# The units of one group: each is a spare with its tie cells, as
# {spare master {tie master net pins} ...}, the tie low first.
proc group_units {group with_flop} {
  set kinds $::spare_kinds
  if {$with_flop} {
    lappend kinds {*}$::spare_flop_kind
  }
  set units {}
  foreach {kind master count} $kinds {
    for {set index 1} {$index <= $count} {incr index} {
      set name [format "spare_g%02d_%s_%d" $group $kind $index]
      set low {}
      set high {}
      foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] in $::tied_high_pins} {
          lappend high [$mterm getName]
        } else {
          lappend low [$mterm getName]
        }
      }
      set ties [list [list ${name}_tielo $::tie_low_master ${name}_lo $low]]
      if {[llength $high]} {
        lappend ties [list ${name}_tiehi $::tie_high_master ${name}_hi $high]
      }
      lappend units [list $name $master $ties]
    }
  }
  return $units
}

# Width of a unit in database units: tie low, spare, then any tie high
proc unit_width {unit} {
  lassign $unit name master ties
  set width [[$::db findMaster $master] getWidth]
  foreach tie $ties {
    incr width [[$::db findMaster [lindex $tie 1]] getWidth]
  }
  return $width
}

# ROWS AND SITES
# Rows are indexed by their height above the lowest row; a level has one row
# height. Each row keeps its origin, end, site width and orientation.
proc read_rows {} {
  set ::rows {}
  set ys {}
  foreach row [$::block getRows] {
    lappend ys [lindex [$row getOrigin] 1]
  }
  set ::row_y0 [tcl::mathfunc::min {*}$ys]
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $::row_y0) / $::row_height}]
    dict lappend ::rows $index [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMin]]
  }
}

# Intervals [a, b) minus a list of intervals
proc subtract_intervals {intervals cuts} {
  set cuts [lsort -integer -index 0 $cuts]
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    set start $a
    foreach cut $cuts {
      lassign $cut ca cb
      if {$cb <= $start} {
        continue
      }
      if {$ca >= $b} {
        break
      }
      if {$ca > $start} {
        lappend result [list $start $ca]
      }
      set start [expr {max($start, $cb)}]
    }
    if {$start < $b} {
      lappend result [list $start $b]
    }
  }
  return $result
}

# Boxes that cover rows, by row index, as x intervals
proc add_box {array_name x0 y0 x1 y1} {
  upvar $array_name by_row
  set first [expr {int(floor(double($y0 - $::row_y0) / $::row_height))}]
  set last [expr {int(ceil(double($y1 - $::row_y0) / $::row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend by_row($index) [list $x0 $x1]
  }
}

# FREE SITES
# Sites that hold no cell but a filler, outside every hard blockage and
# macro, by row index: {a b site orient y} with a and b on the site grid.
proc free_runs {} {
  array set used {}
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set runs {}
  dict for {index row_list} $::rows {
    foreach row $row_list {
      lassign $row a b site orient y
      set cuts [expr {[info exists used($index)] ? $used($index) : {}}]
      foreach run [subtract_intervals [list [list $a $b]] $cuts] {
        dict lappend runs $index [list {*}$run $site $orient $y $a]
      }
    }
  }
  return $runs
}

# ROUTED SHAPES
# Every wire and via of a signal net on the clear layers, by row index.
# A via counts if either of its layers is one of them.
proc routed_shapes {} {
  array set shapes {}
  set count 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        if {$via eq "NULL"} {
          error "a via of [$net getName] has no layers to read"
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set clear 1
      foreach layer $layers {
        if {$layer in $::clear_layers} {
          set clear 0
        }
      }
      if {$clear} {
        continue
      }
      add_box shapes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr count
    }
  }
  set ::routed_shape_count $count
  return [array get shapes]
}

# CLEAR RUNS
# Free runs that no routed shape crosses, cut to whole sites
proc clear_runs {free shape_list} {
  array set shapes $shape_list
  set clear {}
  dict for {index runs} $free {
    set cuts [expr {[info exists shapes($index)] ? $shapes($index) : {}}]
    foreach run $runs {
      lassign $run a b site orient y origin
      foreach part [subtract_intervals [list [list $a $b]] $cuts] {
        lassign $part pa pb
        set pa [expr {$origin + (($pa - $origin + $site - 1) / $site) * $site}]
        set pb [expr {$origin + (($pb - $origin) / $site) * $site}]
        if {$pb > $pa} {
          dict lappend clear $index [list $pa $pb $site $orient $y $origin]
        }
      }
    }
  }
  return $clear
}

proc run_length {runs} {
  set total 0
  dict for {index list} $runs {
    foreach run $list {
      incr total [expr {[lindex $run 1] - [lindex $run 0]}]
    }
  }
  return $total
}

# WINDOWS
# The units of a group are fitted into the clear runs inside a window box
# around a centre, the widest first, each as near the centre as its run
# allows. Returns the places {unit x y orient}, or "" if one unit does not fit;
# with count set, the number of units that fit.
proc fit_group {units clear cx cy {count 0}} {
  set half_w [expr {round($::window_width * $::dbu / 2)}]
  set half_h [expr {round($::window_height * $::dbu / 2)}]
  set x0 [expr {$cx - $half_w}]
  set x1 [expr {$cx + $half_w}]
  set first [expr {int(ceil(double($cy - $half_h - $::row_y0) / $::row_height))}]
  set last [expr {int(floor(double($cy + $half_h - $::row_y0) / $::row_height)) - 1}]
  set runs {}
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $clear $index]} {
      continue
    }
    foreach run [dict get $clear $index] {
      lassign $run a b site orient y origin
      set a [expr {max($a, $x0)}]
      set b [expr {min($b, $x1)}]
      set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      if {$b > $a} {
        lappend runs [list $a $b $site $orient $y $origin $index]
      }
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap unit $units {list $unit [unit_width $unit]}]]
  set places {}
  foreach item $order {
    lassign $item unit width
    set best ""
    set best_cost ""
    set best_run ""
    for {set i 0} {$i < [llength $runs]} {incr i} {
      lassign [lindex $runs $i] a b site orient y origin index
      if {$b - $a < $width} {
        continue
      }
      set x [expr {$cx - $width / 2}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      set x [expr {max($a, min($x, $b - $width))}]
      set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $::row_height / 2 - $cy)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y $orient]
        set best_run $i
      }
    }
    if {$best eq ""} {
      if {$count} {
        continue
      }
      return ""
    }
    lappend places [list $unit {*}$best]
    lassign [lindex $runs $best_run] a b site orient y origin index
    set x [lindex $best 0]
    set rest {}
    if {$x > $a} {
      lappend rest [list $a $x $site $orient $y $origin $index]
    }
    if {$x + $width < $b} {
      lappend rest [list [expr {$x + $width}] $b $site $orient $y $origin $index]
    }
    set runs [lreplace $runs $best_run $best_run {*}$rest]
  }
  return $places
}

# The nearest window to an anchor that holds the whole group: centres on a
# lattice around the anchor, nearest first, out to the search radius, and at
# least the group spacing from the centres already taken.
proc find_window {units clear ax ay taken} {
  set step_x [expr {round($::window_step * $::dbu)}]
  set step_y $::row_height
  set reach_x [expr {int($::search_radius * $::dbu / $step_x)}]
  set reach_y [expr {int($::search_radius * $::dbu / $step_y)}]
  set centres {}
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set dx [expr {$i * $step_x}]
      set dy [expr {$j * $step_y}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $::search_radius * $::dbu} {
        lappend centres [list $distance $j $i [expr {$ax + $dx}] [expr {$ay + $dy}]]
      }
    }
  }
  foreach centre [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $centres]]] {
    lassign $centre distance j i cx cy
    set near 0
    foreach other $taken {
      if {hypot($cx - [lindex $other 0], $cy - [lindex $other 1]) < $::group_spacing * $::dbu} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set places [fit_group $units $clear $cx $cy]
    if {$places ne ""} {
      set at_anchor [llength [fit_group $units $clear $ax $ay 1]]
      return [list $cx $cy $distance $places $at_anchor]
    }
  }
  return ""
}

# Take the places of a group out of the clear runs
proc use_places {clear places} {
  foreach place $places {
    lassign $place unit x y orient
    set width [unit_width $unit]
    set index [expr {($y - $::row_y0) / $::row_height}]
    set kept {}
    foreach run [dict get $clear $index] {
      lassign $run a b site run_orient run_y origin
      if {$run_y != $y || $b <= $x || $a >= $x + $width} {
        lappend kept $run
        continue
      }
      if {$a < $x} {
        lappend kept [list $a $x $site $run_orient $run_y $origin]
      }
      if {$x + $width < $b} {
        lappend kept [list [expr {$x + $width}] $b $site $run_orient $run_y $origin]
      }
    }
    dict set clear $index $kept
  }
  return $clear
}

# EDIT
# The cells of a placed unit, left to right: tie low, spare, tie high. Each
# tie drives a net of its own to the spare's pins; the outputs stay open.
proc create_unit {place group} {
  lassign $place unit x y orient
  lassign $unit name master ties
  lassign $ties low high
  set sequence [list [list [lindex $low 0] [lindex $low 1]] [list $name $master]]
  if {$high ne ""} {
    lappend sequence [list [lindex $high 0] [lindex $high 1]]
  }
  set cells {}
  foreach item $sequence {
    lassign $item cell_name cell_master
    set inst [odb::dbInst_create $::block [$::db findMaster $cell_master] $cell_name]
    if {$inst eq "NULL"} {
      error "cannot create $cell_name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells $inst
    incr x [[$inst getMaster] getWidth]
  }
  set nets {}
  foreach tie $ties {
    lassign $tie tie_name tie_master net_name pins
    set net [odb::dbNet_create $::block $net_name]
    if {$net eq "NULL"} {
      error "cannot create net $net_name"
    }
    $net setSigType SIGNAL
    set tie_inst [$::block findInst $tie_name]
    foreach mterm [[$tie_inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie_inst findITerm [$mterm getName]] connect $net
      }
    }
    set spare [$::block findInst $name]
    foreach pin $pins {
      [$spare findITerm $pin] connect $net
    }
    lappend nets $net_name
  }
  # Repair steps leave the spares and their ties as they are.
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net_name $nets {
    [$::block findNet $net_name] setDoNotTouch 1
  }
  dict set ::spare_group $name $group
  return [list $cells $nets]
}

# Fillers under the places come out
proc remove_fillers {places} {
  set boxes {}
  foreach place $places {
    lassign $place unit x y orient
    lappend boxes [list $x $y [expr {$x + [unit_width $unit]}] [expr {$y + $::row_height}]]
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# START STATE
# Every cell's place and status, and each net's wire, to prove afterwards that
# none changed.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire count]]
}

proc record_start {} {
  set ::start_places {}
  set ::start_fillers 0
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      incr ::start_fillers
      continue
    }
    dict set ::start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set ::start_wires {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::start_wires [$net getName] [wire_signature $net]
    }
  }
}

# UTILIZATION
# Standard cells, taps and macros over the core, fill left out, as the
# floorplan check counts it
proc core_utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  set core [$::block getCoreArea]
  expr {$area / (double([$core dx]) * [$core dy])}
}

# ROUTING
# The new tie nets are routed in detail, every other wire loaded as it
# stands; no marker may be left.
proc route_ties {report} {
  global_route -end_incremental
  lassign [split $::routing_layers -] lowest highest
  detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -output_drc $report -verbose 1
  set markers [count_markers $report]
  if {$markers} {
    error "$markers router markers left: see $report"
  }
  return $markers
}

# CHECKS OF THE EDIT
# Returns the names of the rerouted nets, and stops on a moved or missing
# start cell, a rerouted net that is not a tie net, or a spare on the wrong
# supply, on a clock or chain net, or with an input not on its tie.
proc check_edit {tie_nets supply ground} {
  set moved {}
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "start cell $name is gone"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "[llength $moved] start cells moved, first [lindex $moved 0]"
  }
  set rerouted {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_wires $name] || [dict get $::start_wires $name] ne [wire_signature $net]} {
      lappend rerouted $name
    }
  }
  set others [lmap name $rerouted {expr {$name in $tie_nets ? [continue] : $name}}]
  if {[llength $others]} {
    error "[llength $others] existing nets were routed again: [lrange $others 0 9]"
  }
  set unrouted [lmap name $tie_nets {expr {$name in $rerouted ? [continue] : $name}}]
  if {[llength $unrouted]} {
    error "[llength $unrouted] tie nets have no wire: [lrange $unrouted 0 9]"
  }
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach {pin net_name} [list VDD $supply VSS $ground] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "[$inst getName]/$pin is not on $net_name"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match *_tie?? [$inst getName]]} {
          if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            error "[$inst getName] drives no tie net"
          }
          if {[llength [$net getITerms]] < 2} {
            error "tie net [$net getName] holds no spare pin"
          }
        } elseif {$net ne "NULL"} {
          error "[$inst getName] output [[$iterm getMTerm] getName] is on [$net getName]"
        }
        continue
      }
      if {$net eq "NULL" || [$net getName] ni $tie_nets} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie net"
      }
    }
  }
  return $rerouted
}

# REPORT
proc write_group_report {file groups fillers_removed fillers_added tie_nets rerouted markers before after} {
  set report [open $file w]
  set spares 0
  set ties 0
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[string match *_tie?? [$inst getName]]} {
        incr ties
      } else {
        incr spares
      }
    }
  }
  puts $report "groups: [llength $groups], spares: $spares, ties: $ties, cells added: [expr {$spares + $ties}]"
  foreach group $groups {
    lassign $group number anchor ax ay cx cy distance places at_anchor
    set move [expr {$distance > 0 ? [format "moved %.2f um: the window at the anchor holds %d of the %d units clear" \
      [microns $distance] $at_anchor [llength $places]] : "at the anchor"}]
    puts $report [format "group g%02d %s: anchor (%.3f, %.3f), window centre (%.3f, %.3f), %s" $number $anchor \
      [microns $ax] [microns $ay] [microns $cx] [microns $cy] $move]
    foreach place [lsort -index 0 $places] {
      lassign $place unit x y orient
      lassign $unit name master ties
      lassign [[$::block findInst $name] getLocation] spare_x spare_y
      puts $report [format "  %-28s %-26s (%.3f, %.3f) %s, ties %s" $name $master [microns $spare_x] [microns $spare_y] \
        $orient [join [lmap tie $ties {lindex $tie 1}] {, }]]
    }
  }
  puts $report "fillers removed: $fillers_removed, added: $fillers_added"
  puts $report "tie nets: [llength $tie_nets], nets routed: [llength $rerouted], other nets routed again: 0"
  puts $report "start cells moved: 0"
  puts $report "router markers: $markers"
  puts $report [format "utilization: %.2f%% before, %.2f%% after" [expr {100 * $before}] [expr {100 * $after}]]
  close $report
}
