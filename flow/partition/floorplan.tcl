source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)

# NETLIST
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_modes

# OUTLINE
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_llx $margin_left
set core_lly $margin_bottom
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_right}]
set die_ury [expr {$core_ury + $margin_top}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
lassign [split $routing_layers -] lowest_layer highest_layer
$block setMinRoutingLayer [[[$block getTech] findLayer $lowest_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[$block getTech] findLayer $highest_layer] getRoutingLevel]

# MACROS
# The six SRAMs stand in one row along the north edge, away from the pins.
# Each pair faces across a pin channel: the west macro is mirrored (MY) so
# that its pins, on the left edge in R0, face east into the channel. The pairs
# hold the low scoreboard halves of both ways, the two flow entries, and the
# high scoreboard halves, so that way selection stays local to each channel
# and the tag compare sits under the middle pair (macro_order in the settings).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
if {[lsort [dict keys $macros]] ne [lsort $macro_order]} {
  error "macros found: [dict keys $macros], expected: $macro_order"
}

set row_width 0.0
foreach name $macro_order {
  set row_width [expr {$row_width + [[[dict get $macros $name] getMaster] getWidth] / double($dbu)}]
}
set channel [expr {floor(($core_width - $row_width - 2 * $macro_gap) / 3.0 * $dbu) / $dbu}]
if {$channel < $pin_channel} {
  error "core width $core_width leaves pin channels of $channel um, less than $pin_channel"
}

set x $core_llx
foreach {west east} $macro_order {
  foreach name [list $west $east] orient {MY R0} {
    set inst [dict get $macros $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {round($x * $dbu) / double($dbu)}] [expr {$core_ury - $height}]]
    set x [expr {$x + $width + ($orient eq "MY" ? $channel : $macro_gap)}]
  }
}

# HALOS
# A hard blockage keeps placement out of the halo around each SRAM, which
# leaves the pin access free and puts hold buffers just outside it.
foreach name $macro_order {
  set box [[dict get $macros $name] getBBox]
  set llx [expr {max([$box xMin] / double($dbu) - $macro_halo, $core_llx)}]
  set lly [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_lly)}]
  set urx [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_urx)}]
  set ury [expr {min([$box yMax] / double($dbu) + $macro_halo, $core_ury)}]
  create_blockage -region [list $llx $lly $urx $ury]
}

# PINS
# Every pin is on the south edge, which faces the spine. The descriptor link
# takes the west part, the clock and control pins the middle, where the
# partition's tree starts, and the event link the east part, towards the
# event merge at the east end of the spine. The credit returns sit at the
# ends nearest their counters: dl_credit west, el_credit east.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    lappend found {*}$bits
  }
  return $found
}
set pin_groups [list \
  0.010 0.012 [ports_matching {scan_in[0]}] \
  0.020 0.460 [ports_matching {dl_credit dl_valid dl_data[*]}] \
  0.470 0.530 [ports_matching {rst_n clear_start scan_out[0] clk scan_in[1] scan_en busy}] \
  0.540 0.975 [ports_matching {el_valid el_data[*]}] \
  0.982 0.984 [ports_matching {el_credit}] \
  0.990 0.992 [ports_matching {scan_out[1]}]]

suppress_message PPL 70
set placed {}
foreach {from to names} $pin_groups {
  set step [expr {[llength $names] > 1 ? ($to - $from) * $die_urx / ([llength $names] - 1) : 0}]
  set pin_x [expr {$from * $die_urx}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x 0] -force_to_die_boundary
    lappend placed $name
    set pin_x [expr {$pin_x + $step}]
  }
}
set all_ports [lmap port [get_ports *] { get_full_name $port }]
unsuppress_message PPL 70
if {[llength $placed] != [llength $all_ports]} {
  error "pins placed for [llength $placed] of [llength $all_ports] ports"
}

# ROWS AND TAPS
# Rows are cut back by the halo around each SRAM, and taps close every row end.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# AREA
# Utilization once the flops are scan flops, against the outline of the
# settings; the outline is sized from this figure at the first synthesis.
set db [ord::get_db]
set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  if {[dict exists $scan_twins $kind]} {
    set master [$db findMaster [dict get $scan_twins $kind][string range [$master getName] [string length $kind] end]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set needed [expr {($cells + $macro_area) / $utilization}]
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/2_floorplan_area.txt w]
foreach line [list \
  [format "cells with scan flops and taps: %.0f um2, macros: %.0f um2" $cells $macro_area] \
  [format "core: %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    [expr {100 * ($cells + $macro_area) / ($core_width * $core_height)}]] \
  [format "core at %.0f%%: %.0f um2, %.2f um tall at this width" [expr {100 * $utilization}] $needed \
    [expr {$needed / $core_width}]]] {
  puts $line
  puts $report $line
}
close $report

save_checkpoint 2_floorplan
