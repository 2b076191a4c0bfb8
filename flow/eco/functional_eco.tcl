source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)

# The ECO's own modes, whose case analysis names the new clamp enable
set modes {
  func constraints/eco/carbon_lrc_func.sdc
  func_off constraints/eco/carbon_lrc_func_off.sdc
  shift constraints/eco/carbon_lrc_shift.sdc
}
set eco_scope u_power
set fill_window 2.16         ;# um around each new cell where fillers come out

# START
read_libraries
read_db $::env(ECO_START)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}
  }
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads reached from a net through buffers, with the buffers passed
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [signal_iterms $inst] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[buffered_loads [$output getNet]]
        }
      }
    } else {
      lappend loads [iterm_name $iterm]
    }
  }
  return $loads
}

# 1.0 PLACEMENT
# Every cell's place and status, for the check that none of them moved
set start_places {}
set start_fillers 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    incr start_fillers
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Nets and their wires, to name every net that the router changes
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire count]]
}
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}

# PATCHED NETLIST
# Each instance of the patched synthesis with its master and connections
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells {}
  set pattern {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);}
  foreach {match master name pins} [regexp -all -inline $pattern $text] {
    set name [string trimleft $name \\]
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      dict set connections $pin [string trimleft $net \\]
    }
    dict set cells $name [list $master $connections]
  }
  return $cells
}
set netlist [read_netlist $::env(FLOW_NETLIST)]

# The database escapes bus brackets in instance names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc pin_direction {master pin} {
  [[$::db findMaster $master] findMTerm $pin] getIoType
}

# Drivers and loads of every net of the patched netlist, standard cells only
set net_drivers {}
set net_loads {}
dict for {name cell} $netlist {
  lassign $cell master connections
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL" || ![string match CORE* [$db_master getType]]} {
    continue
  }
  dict for {pin net} $connections {
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      dict set net_drivers $net [list $name $pin]
    } else {
      dict lappend net_loads $net [list $name $pin]
    }
  }
}

# NEW CELLS
# The controller's cells that the 1.0 database lacks
set new_cells {}
dict for {name cell} $netlist {
  if {[string match $eco_scope.* $name] && [$block findInst [db_name $name]] eq "NULL"} {
    dict set new_cells $name [lindex $cell 0]
  }
}
if {![dict size $new_cells]} {
  error "the patched netlist adds nothing to $eco_scope"
}

# CONNECTION POINTS
# Nets of the patched netlist and the database nets that carry them. The
# signals that the 1.0 database already has are found by query, and tracing
# the new cells' inputs stops at them. Ports keep their names in both.
set net_map {}

# The new flops share the ungated clk leaf of the controller's pwr_good synchronizer
set clock_net [[[$block findInst {u_power.u_good_sync.first$_SDFF_PP1_}] findITerm CLK] getNet]
dict set net_map clk $clock_net

# The flops' asynchronous clear takes pwr_good after the buffer that is the
# port's only load, so the port keeps the load and input timing of 1.0 and
# the new branch is driven from inside the die.
set good_port_loads [[$block findNet pwr_good] getITerms]
if {[llength $good_port_loads] != 1 || ![is_buffer [[lindex $good_port_loads 0] getInst]]} {
  error "pwr_good does not enter the die through one buffer"
}
set good_buffer [[lindex $good_port_loads 0] getInst]
foreach iterm [signal_iterms $good_buffer] {
  if {[$iterm isOutputSignal]} {
    dict set net_map pwr_good [$iterm getNet]
  }
}

# u_open_and takes the open phase from where u_open_or reads it in 1.0
set open_or [$block findInst u_power.u_open_or.u_cell]
set open_phase [dict get [lindex [dict get $netlist u_power.u_open_and.u_cell] 1] A]
dict set net_map $open_phase [[$open_or findITerm A] getNet]

# The new clamp enable: in 1.0 its loads hang on one buffer subtree of
# scan_mode. The subtree's root is found by climbing from one load through
# buffers while every load below stays one of the enable's loads.
set enable_net [dict get [lindex [dict get $netlist u_power.u_rail_and.u_cell] 1] Y]
set enable_loads [lsort [lmap load [dict get $net_loads $enable_net] {
  lassign $load name pin
  expr {[dict exists $new_cells $name] ? [continue] : "[db_name $name]/$pin"}
}]]
lassign [split [lindex $enable_loads 0] /] name pin
set subtree_net [[[$block findInst $name] findITerm $pin] getNet]
while {1} {
  set driver [net_driver $subtree_net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    break
  }
  set input [lindex [lmap iterm [signal_iterms [$driver getInst]] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set loads [buffered_loads [$input getNet]]
  set outside [lmap load $loads {expr {$load in $enable_loads ? [continue] : $load}}]
  if {[llength $outside]} {
    break
  }
  set subtree_net [$input getNet]
}
if {[lsort [buffered_loads $subtree_net]] ne $enable_loads} {
  error "the clamp enable's loads are not one buffer subtree: [lsort [buffered_loads $subtree_net]]"
}
set subtree_root [net_driver $subtree_net]
if {$subtree_root eq "" || ![is_buffer [$subtree_root getInst]]} {
  error "the clamp enable's subtree has no root buffer"
}
set subtree_root [$subtree_root getInst]
set branch_input [lindex [lmap iterm [signal_iterms $subtree_root] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set branch_net [$branch_input getNet]

# u_rail_and and u_test_inv read scan_mode on the branch net, which must also
# carry scan_mode to u_req_or as in the patched netlist.
set req_or_mode [dict get [lindex [dict get $netlist u_power.u_req_or.u_cell] 1] B]
set req_or_net [[[$block findInst u_power.u_req_or.u_cell] findITerm B] getNet]
if {$req_or_net ne $branch_net} {
  error "the enable's subtree branches off [$branch_net getName], not off u_req_or's scan_mode"
}
dict set net_map $req_or_mode $branch_net
puts "clamp enable: subtree root [$subtree_root getName] ([llength $enable_loads] loads), branch net [$branch_net getName]"

# CONE OF THE NEW CELLS
# Unnamed cells that feed the new cells, back to the connection points, join
# them under names of the cell they follow.
set traced [dict keys $new_cells]
while {[llength $traced]} {
  set name [lindex $traced 0]
  set traced [lrange $traced 1 end]
  lassign [dict get $netlist $name] master connections
  dict for {pin net} $connections {
    if {[pin_direction $master $pin] eq "OUTPUT" || [dict exists $net_map $net]} {
      continue
    }
    if {![dict exists $net_drivers $net]} {
      error "$name/$pin: net $net has no driver in the patched netlist"
    }
    set driver [lindex [dict get $net_drivers $net] 0]
    if {[dict exists $new_cells $driver]} {
      continue
    }
    if {![regexp {^_\d+_$} $driver]} {
      error "$name/$pin: $driver is a named cell outside the ECO"
    }
    dict set new_cells $driver [lindex [dict get $netlist $driver] 0]
    lappend traced $driver
  }
}

# Unnamed cells take the name of the cell on their input, or of the new cell
# on their first load, and their kind: eco_rail_sync_first_inv, eco_rail_sync_tiehi
proc short_name {name} {
  regsub {\$.*$} $name {} name
  regsub {\.u_cell$} $name {} name
  regsub "^$::eco_scope\\.u_" $name {} name
  string map {. _} $name
}
set cell_names {}
dict for {name master} $new_cells {
  if {![regexp {^_\d+_$} $name]} {
    dict set cell_names $name $name
  }
}
dict for {name master} $new_cells {
  if {[dict exists $cell_names $name]} {
    continue
  }
  set kind [string tolower [regsub {x.*$} $master {}]]
  set neighbour ""
  dict for {pin net} [lindex [dict get $netlist $name] 1] {
    if {[pin_direction $master $pin] ne "OUTPUT" && [dict exists $net_drivers $net]} {
      set neighbour [lindex [dict get $net_drivers $net] 0]
    }
  }
  if {$neighbour eq ""} {
    dict for {pin net} [lindex [dict get $netlist $name] 1] {
      foreach load [dict get $net_loads $net] {
        if {[dict exists $new_cells [lindex $load 0]]} {
          regsub {\.[^.]*$} [lindex $load 0] {} neighbour
          break
        }
      }
    }
  }
  dict set cell_names $name eco_[short_name $neighbour]_$kind
}

# EDIT
global_route -start_incremental

foreach {name master} $new_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] [dict get $cell_names $name]]
  if {$inst eq "NULL"} {
    error "cannot create [dict get $cell_names $name]"
  }
}

# Nets between new cells are made once, named after their driver
proc eco_net {net} {
  global block net_drivers cell_names net_map
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  lassign [dict get $net_drivers $net] driver pin
  set name [dict get $cell_names $driver]
  if {![string match eco_* $name]} {
    set name eco_[short_name $name]
  }
  append name _$pin
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $block $name]
  }
  dict set net_map $net $db_net
  return $db_net
}

set touched_nets {}
dict for {name master} $new_cells {
  set inst [$block findInst [dict get $cell_names $name]]
  dict for {pin net} [lindex [dict get $netlist $name] 1] {
    set db_net [eco_net $net]
    [$inst findITerm $pin] connect $db_net
    dict set touched_nets [$db_net getName] 1
  }
}

# Loads in 1.0 cells of the new named cells' outputs: the enable's subtree
# moves as a whole onto u_rail_and, and single pins move themselves
# (u_open_or/A). The unnamed cells' other loads keep their 1.0 drivers, such
# as the reset synchronizers' own tie cells.
set moved_pins {}
dict for {net driver} $net_drivers {
  set name [lindex $driver 0]
  if {![dict exists $new_cells $name] || [regexp {^_\d+_$} $name] || ![dict exists $net_loads $net]} {
    continue
  }
  set old_loads [lmap load [dict get $net_loads $net] {
    expr {[dict exists $new_cells [lindex $load 0]] ? [continue] : $load}
  }]
  if {![llength $old_loads]} {
    continue
  }
  set db_net [eco_net $net]
  if {$net eq $enable_net} {
    set moved [list $branch_input]
  } else {
    set moved [lmap load $old_loads {
      lassign $load name pin
      [$block findInst [db_name $name]] findITerm $pin
    }]
  }
  foreach iterm $moved {
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $db_net
    lappend moved_pins "[iterm_name $iterm] -> [$db_net getName]"
  }
}

# No buffer may be left without loads
set orphans {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    lappend orphans [[$driver getInst] getName]
    odb::dbInst_destroy [$driver getInst]
  }
}

# PLACEMENT
# Each new cell starts at the centroid of the pins it connects to, new cells
# counted once they have a place, over a few passes.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_insts [lmap name [dict values $cell_names] {$block findInst $name}]
set placed {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [signal_iterms $inst] {
      foreach other [[$iterm getNet] getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($other_inst in $new_insts && $other_inst ni $placed)} {
          continue
        }
        lassign [centre $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    if {$inst ni $placed} {
      lappend placed $inst
    }
  }
}

# Fillers in a window around each new cell come out
set margin [expr {round($fill_window * $dbu)}]
set windows [lmap inst $new_insts {
  lassign [centre $inst] x y
  list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]
}]
set fillers_removed 0
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}

# Only the new cells may move: every other cell is locked while they are
# legalized, and gets its own status back after.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect

# TIMING AND LIMITS
# The new nets are checked at the slow corner with the test ports' constants
# lifted, since the timer gives no slew to a net under case analysis, and the
# new flops' setup at the slow corner and hold at the fast one.
proc lift_test_constants {} {
  foreach {mode sdc} $::modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
    unset_case_analysis [get_pins u_power.u_rail_and.u_cell/Y]
  }
  set_mode $::main_mode
  set_scene $::main_mode
}

proc check_limits {nets file} {
  file delete $file
  foreach name $nets {
    report_check_types -net [get_nets $name] -max_slew -max_capacitance -max_fanout -digits 1 >> $file
  }
  set report [open $file]
  set text [read $report]
  close $report
  if {[regexp -all VIOLATED $text]} {
    error "limits broken on the ECO's nets: see $file"
  }
}

proc worst_path {pins delay scene} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 10] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path to the new flops in $scene"
  }
  return $worst
}

proc flop_timing {} {
  lmap {mode sdc} $::modes {
    format "%s setup %.1f ps, hold %.1f ps" $mode [worst_path $::flop_pins max $mode] \
      [worst_path $::flop_pins min ${mode}_fast]
  }
}

read_corners
read_modes_after_tree
estimate_parasitics -placement
set eco_nets [lsort [dict keys $touched_nets]]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
lift_test_constants
check_limits $eco_nets $report_dir/1_eco_limits_placed.txt

set new_flops [lmap inst $new_insts {expr {[$inst findITerm CLK] ne "NULL" ? [$inst getName] : [continue]}}]
set flop_pins [get_pins -of_objects [get_cells $new_flops] -filter "direction == input"]
foreach {mode sdc} $modes {
  set setup [worst_path $flop_pins max $mode]
  set hold [worst_path $flop_pins min ${mode}_fast]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    error "new flops in $mode: setup $setup ps, hold $hold ps"
  }
}
puts "new flops: [join [flop_timing] {; }]"

# ROUTING
# The touched nets lose their wires and are routed again in detail; the
# router loads every other wire as it stands.
read_modes_after_tree
global_route -end_incremental
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lassign [split $routing_layers -] lowest_layer highest_layer
detailed_route -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer \
  -output_drc $report_dir/1_eco_route_drc.rpt -verbose 1
set markers [count_markers $report_dir/1_eco_route_drc.rpt]
if {$markers} {
  error "$markers router markers left: see $report_dir/1_eco_route_drc.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS OF THE EDIT
# No 1.0 cell moves or changes status, and every new cell is on the
# always-on supply.
set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $orphans} {
      error "1.0 cell $name is gone"
    }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] 1.0 cells moved, first [lindex $moved 0]"
}
foreach inst $new_insts {
  foreach {pin supply} [list VDD $aon_net VSS $ground_net] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      error "[$inst getName]/$pin is not on $supply"
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    incr fillers
  }
}
set fillers_added [expr {$fillers - ($start_fillers - $fillers_removed)}]
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}

# The router's patches are lost at extraction, so the checkpoint comes first.
save_checkpoint 1_eco
write_verilog $::env(FLOW_DIR)/1_eco.v

# REPORTS
# Extracted wires: the ECO's nets against their limits, the new flops and
# every mode
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
lift_test_constants
check_limits $eco_nets $report_dir/1_eco_limits.txt
read_modes_after_tree
set flop_timing [flop_timing]
report_scenes 1_eco "functional ECO: slow corner for setup, fast for hold, extracted wires, propagated clocks"

set report [open $report_dir/1_eco.txt w]
puts $report "cells added: [llength $new_insts]"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report [format "  %-45s %-24s (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
puts $report "clock leaf: [$clock_net getName], pwr_good: [[dict get $net_map pwr_good] getName],\
  enable subtree: [$subtree_root getName] off [$branch_net getName]"
puts $report "pins moved: [join $moved_pins {, }]"
puts $report "buffers removed without loads: [expr {[llength $orphans] ? [join $orphans {, }] : 0}]"
puts $report "1.0 cells moved: [llength $moved]"
puts $report "fillers removed: $fillers_removed, added: $fillers_added"
puts $report "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
puts $report "router markers: $markers"
puts $report "new flops: [join $flop_timing {; }]"
close $report
puts [exec cat $report_dir/1_eco.txt]
