# RELEASE 1.3: THE CLAMPS FOLLOW THE RAIL REQUEST AND THE RAIL TERM
# A metal-only change of the routed 1.2 top. The spare AND2 of the group
# beside the power controller takes the open phase and the rail request, and
# drives the first input of u_power.u_open_and, whose second input moves from
# the inverted scan_mode to the rail term. The rail request reaches the AND2
# through the group's spare inverter from the request flop's QN, because the
# flop's true output is an INVxp33 at the pwr_req port, 37 um away. No cell
# is added, removed, moved or resized, and only the nets whose connections
# change are routed.
source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)

set sdc_dir $::env(FLOW_SDC_DIR)
set modes [list \
  func $sdc_dir/carbon_lrc_func.sdc \
  func_off $sdc_dir/carbon_lrc_func_off.sdc \
  shift $sdc_dir/carbon_lrc_shift.sdc]

# The specification (Release 1.3) names the spares, the eight nets and the
# layers.
set spare_name spare_g04_and2_1
set inverter_name spare_g04_inv_1
set eco_layers {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set new_net_name eco_req_and_Y
set inverter_net_name eco_req_inv_Y

# START
read_libraries
read_db $::env(SCAN_EXIT_START)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire count]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
}

# Every cell's master, place and status, fillers included, and every net's
# pins and wire
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [list [net_pins $net] [wire_signature $net]]
  }
}

# THE SPARE
# The group beside the power controller is the one whose spares centre
# nearest to the mean place of the controller's cells, and its AND2 is taken.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_power.* [$inst getName]]} {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 2} {
  error "the power controller has [llength $xs] cells"
}
set power_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set power_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

set group_places {}
set and_spares {}
set inverter_spares {}
set map [open $::env(SCAN_EXIT_SPARE_MAP)]
foreach line [split [string trim [read $map]] \n] {
  if {[string match #* $line] || [string match name\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 9} {
    error "unread line of the spare map: $line"
  }
  lassign $fields name master x y orient supply ground group kind
  dict lappend group_places $group [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
  if {$kind eq "spare" && [string match AND2x2_* $master]} {
    dict set and_spares $group $name
  }
  if {$kind eq "spare" && [string match INVx2_* $master]} {
    dict lappend inverter_spares $group [list $name [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }
}
close $map
set groups {}
dict for {group places} $group_places {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  lappend groups [list $group [expr {hypot($x - $power_x, $y - $power_y)}]]
}
if {![llength $groups]} {
  error "the spare map holds no group"
}
lassign [lindex [lsort -real -index 1 $groups] 0] found_group found_distance
if {![dict exists $and_spares $found_group]} {
  error "group $found_group holds no AND2 spare"
}
set found_name [dict get $and_spares $found_group]
if {$found_name ne $spare_name} {
  error "the AND2 spare of the group beside the power controller is $found_name, not $spare_name"
}
set spare [find_inst $spare_name]
lassign [centre $spare] spare_x spare_y
set inverters {}
foreach entry [expr {[dict exists $inverter_spares $found_group] ? [dict get $inverter_spares $found_group] : {}}] {
  lassign $entry name x y
  lappend inverters [list $name [expr {hypot($x - $spare_x, $y - $spare_y)}]]
}
if {![llength $inverters]} {
  error "group $found_group holds no INVx2 spare"
}
set found_inverter [lindex [lsort -real -index 1 $inverters] 0 0]
if {$found_inverter ne $inverter_name} {
  error "the INVx2 spare of group $found_group nearest to its AND2 is $found_inverter, not $inverter_name"
}
set inverter [find_inst $inverter_name]
set spare_line [format "spares %s (%s) and %s (%s) of group %s, whose centre is %.2f um from the controller's cells" \
  $spare_name [[$spare getMaster] getName] $inverter_name [[$inverter getMaster] getName] $found_group \
  [microns $found_distance]]
puts $spare_line
set open_and [find_inst u_power.u_open_and.u_cell]

# NETS BY QUERY
# A net's source is followed back through buffers and inverters to the
# register or cell that drives it, counting the inversions.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  $iterm getNet
}

proc net_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  lindex $drivers 0
}

proc net_source {net} {
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|HB)} $master kind]} {
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [pin_net $inst A]
      continue
    }
    return [list [$inst getName] [[$driver getMTerm] getName] $inversions]
  }
}

proc expect_source {what net pattern pin inversions} {
  lassign [net_source $net] source source_pin found
  if {![string match $pattern $source] || $source_pin ne $pin || $found % 2 != $inversions % 2} {
    error "$what: net [$net getName] comes from $source/$source_pin through $found inversions"
  }
  puts [format "%-22s %-40s from %s/%s, %d inversions" $what [$net getName] $source $source_pin $found]
}

set open_net [pin_net $open_and A]
set test_net [pin_net $open_and B]
set request_flops [lmap inst [$block getInsts] {expr {[string match {u_power.pwr_req_q$*} [$inst getName]] ? $inst : [continue]}}]
if {[llength $request_flops] != 1} {
  error "[llength $request_flops] cells match the rail request flop u_power.pwr_req_q"
}
set request_net [pin_net [lindex $request_flops 0] QN]
set rail_net [pin_net [find_inst u_power.u_rail_and.u_cell] A]
set tie_net [pin_net $spare A]
set inverter_tie_net [pin_net $inverter A]
expect_source "open phase" $open_net {u_power.open_q$*} QN 1
expect_source "inverted rail request" $request_net {u_power.pwr_req_q$*} QN 0
expect_source "rail term" $rail_net {u_power.u_rail_sync.reset_out_n$*} QN 1
if {[[[net_driver $test_net] getInst] getName] ne "u_power.u_test_inv.u_cell"} {
  error "u_open_and/B is not on the output of u_test_inv"
}
if {[pin_net $spare B] ne $tie_net} {
  error "the spare's inputs are not on one tie net"
}
lassign [net_source $tie_net] tie_cell
if {$tie_cell ne "${spare_name}_tielo" || [llength [net_pins $tie_net]] != 3} {
  error "the spare's tie net [$tie_net getName] is not its own tie: [net_pins $tie_net]"
}
lassign [net_source $inverter_tie_net] tie_cell
if {$tie_cell ne "${inverter_name}_tielo" || [llength [net_pins $inverter_tie_net]] != 2} {
  error "the inverter's tie net [$inverter_tie_net getName] is not its own tie: [net_pins $inverter_tie_net]"
}
if {[llength [$test_net getITerms]] != 2} {
  error "the inverted scan_mode net [$test_net getName] has loads beside u_open_and: [net_pins $test_net]"
}
foreach name [list $new_net_name $inverter_net_name] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
}

# TIMING BEFORE
# The modes are read again once the wires are extracted, because the port
# budgets take their reference arrival at the clock pins when they are read.
read_corners
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
read_modes_after_tree
set before {}
foreach {mode sdc} $modes {
  dict set before $mode [list [worst_slack -max -scene $mode] [worst_slack -min -scene ${mode}_fast]]
}

proc path_line {pin mode scene kind} {
  set paths [find_timing_paths -scenes $scene -path_delay $kind -through [get_pins $pin]]
  if {![llength $paths]} {
    return [format "through %-26s %-8s %-3s no timed path" $pin $mode $kind]
  }
  set path [lindex $paths 0]
  format "through %-26s %-8s %-3s slack %.2f ps, from %s to %s" $pin $mode $kind \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}

set path_cases {func func max func func_fast min func_off func_off max shift shift max}
set before_paths {}
foreach {mode scene kind} $path_cases {
  lappend before_paths [path_line u_power.u_open_and.u_cell/A $mode $scene $kind]
}

# EDIT
# The spares' inputs leave their ties, and u_open_and's inputs move to the
# AND2's output and the rail term. The two tie cells and u_test_inv keep their
# output nets, which now have no load and lose their wires. The spares, their
# ties and the kept gates are dont_touch, which is lifted for the edit alone.
set_routing_layers -signal M2-M4 -clock $clock_routing_layers
global_route -start_incremental
set kept_insts [list $spare $inverter $open_and]
set kept_nets [list $tie_net $inverter_tie_net $test_net $open_net $request_net $rail_net]
set kept_flags [concat [lmap inst $kept_insts {$inst isDoNotTouch}] [lmap net $kept_nets {$net isDoNotTouch}]]
foreach object [concat $kept_insts $kept_nets] {
  $object setDoNotTouch 0
}
foreach pin {A B} {
  [$spare findITerm $pin] disconnect
}
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $request_net
set inverter_net [odb::dbNet_create $block $inverter_net_name]
[$inverter findITerm Y] connect $inverter_net
[$spare findITerm A] connect $open_net
[$spare findITerm B] connect $inverter_net
set new_net [odb::dbNet_create $block $new_net_name]
[$spare findITerm Y] connect $new_net
[$open_and findITerm A] disconnect
[$open_and findITerm A] connect $new_net
[$open_and findITerm B] disconnect
[$open_and findITerm B] connect $rail_net
foreach net [list $tie_net $inverter_tie_net $test_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach object [concat $kept_insts $kept_nets] flag $kept_flags {
  $object setDoNotTouch $flag
}
foreach net [list $new_net $inverter_net] {
  $net setDoNotTouch [$tie_net isDoNotTouch]
}
set changed [list $open_net $request_net $inverter_net $new_net $rail_net $test_net $tie_net $inverter_tie_net]
set changed_names [lmap net $changed {$net getName}]

# ROUTING
# The changed nets are routed again whole, with every other wire loaded as it
# stands. Their guides lie on M2 to M4 (M1 at the pins), but the router leaves them for M5 to M7
# where M2 to M4 are full around the controller. It is given the full range
# of layers, since a narrower one makes it route every net again.
foreach net [list $open_net $request_net $rail_net] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] lowest highest
set drc_report $report_dir/1_metal_route_drc.rpt
detailed_route -bottom_routing_layer $lowest -top_routing_layer $highest -output_drc $drc_report -verbose 1
set markers [count_markers $drc_report]
if {$markers} {
  error "$markers router markers left: see $drc_report"
}

# CHECKS OF THE EDIT
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name was added"
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne
      [dict get $start_cells $name]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells moved or resized, first [lindex $moved 0]"
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
}

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [list [net_pins $net] [wire_signature $net]]} {
    lappend touched $name
  }
}
foreach name [dict keys $start_nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name was removed"
  }
}
set others [lmap name $touched {expr {$name in $changed_names ? [continue] : $name}}]
if {[llength $others]} {
  error "[llength $others] other nets changed: [lrange $others 0 9]"
}
set untouched [lmap name $changed_names {expr {$name in $touched ? [continue] : $name}}]
if {[llength $untouched]} {
  error "nets not changed: $untouched"
}

# Each changed net's wire by layer; a driven net with loads must be routed,
# and the two without loads must have no wire.
proc wire_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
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
      set bottom [[$via getBottomLayer] getName]
      if {![regexp {^M(\d+)$} $bottom -> level]} {
        error "a via of [$net getName] stands on $bottom"
      }
      dict incr lengths V$level
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

set net_lines {}
set total 0
foreach net $changed {
  set layers [wire_layers $net]
  set loads [expr {[llength [net_pins $net]] - 1}]
  if {$loads > 0 && ![llength $layers]} {
    error "net [$net getName] has no wire"
  }
  if {$loads == 0 && [llength $layers]} {
    error "net [$net getName] has no load but keeps a wire"
  }
  set parts {}
  set length 0
  foreach layer [lsort -dictionary [dict keys $layers]] {
    set value [dict get $layers $layer]
    if {$layer ni $eco_layers} {
      error "net [$net getName] has a wire or via on $layer, outside $eco_layers"
    }
    if {[string match V* $layer]} {
      lappend parts "$value $layer"
      continue
    }
    lappend parts [format "%s %.2f" $layer [microns $value]]
    incr length $value
  }
  incr total $length
  lappend net_lines [format "  %-40s %.2f um (%s); pins %s" [$net getName] [microns $length] \
    [expr {[llength $parts] ? [join $parts {, }] : "no wire"}] [join [net_pins $net] {, }]]
}

save_checkpoint 1_metal
write_verilog $::env(FLOW_DIR)/1_metal.v

# TIMING AFTER
# Every mode at the slow corner for setup and the fast one for hold, on
# extracted wires, and the paths through the changed gates
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
read_modes_after_tree
report_scenes 1_metal "metal ECO: slow corner for setup, fast for hold, extracted wires, propagated clocks"

set report [open $report_dir/1_metal.txt w]
puts $report $spare_line
puts $report "nets changed: [llength $changed], wire [format %.2f [microns $total]] um, router markers $markers"
puts $report [join $net_lines \n]
puts $report "cells added 0, removed 0, moved or resized 0 of [dict size $start_cells], fillers included"
foreach {mode sdc} $modes {
  lassign [dict get $before $mode] setup_before hold_before
  puts $report [format "mode %s: setup %.2f ps before, %.2f ps after (slow); hold %.2f ps before, %.2f ps after (fast)" \
    $mode $setup_before [worst_slack -max -scene $mode] $hold_before [worst_slack -min -scene ${mode}_fast]]
}
puts $report "paths through the changed gates, after:"
foreach pin [list $spare_name/A $inverter_name/A u_power.u_open_and.u_cell/A u_power.u_open_and.u_cell/B] {
  foreach {mode scene kind} $path_cases {
    puts $report "  [path_line $pin $mode $scene $kind]"
  }
}
puts $report "the path through u_open_and/A before the change:"
foreach line $before_paths {
  puts $report "  $line"
}
close $report
puts [exec cat $report_dir/1_metal.txt]
