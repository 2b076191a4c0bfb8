source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 5_global_place
read_modes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]

# DOMAINS
# A chain keeps to one clock and one supply, so the scan flops are grouped by
# the clock that reaches their clock pin and the net on their VDD pin.
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks: $clocks"
  }
  set supply [[[$inst findITerm VDD] getNet] getName]
  dict lappend domains [list [lindex $clocks 0] $supply] $inst
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc inst_x {inst} {
  lindex [$inst getLocation] 0
}

proc inst_y {inst} {
  lindex [$inst getLocation] 1
}

proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# CHAINS
# The flops of a domain are cut into vertical slices of equal count, one for
# each of its chains, from west to east in the order of the chains' scan
# inputs. Inside a slice the chain runs through strips in alternate
# directions, starting at the end nearest its scan input, and visits the
# flops behind each clock gate in turn. A link between flops of two gates
# shares only the tree above the gates, and most such links took a hold
# buffer for the clock spread below that point.
set chains {}
foreach domain [dict keys $domains] {
  set ports [lmap chain $scan_chains {
    expr {[lrange $chain 0 1] eq $domain ? [lrange $chain 2 3] : [continue]}
  }]
  if {![llength $ports]} {
    error "no scan chain is given for clock [lindex $domain 0] on [lindex $domain 1]"
  }
  set ports [lsort -command {apply {{a b} { expr {[port_x [lindex $a 0]] - [port_x [lindex $b 0]]} }}} $ports]
  set flops [lsort -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} [dict get $domains $domain]]
  set count [llength $ports]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * [llength $flops] / $count}]
    set last [expr {($c + 1) * [llength $flops] / $count - 1}]
    set slice [lrange $flops $first $last]
    lassign [lindex $ports $c] scan_in scan_out

    set strip [expr {round($scan_strip * $dbu)}]
    set west [inst_x [lindex $slice 0]]
    set east [inst_x [lindex $slice end]]
    set from_east [expr {abs([port_x $scan_in] - $east) < abs([port_x $scan_in] - $west)}]
    set strips {}
    foreach inst $slice {
      set index [expr {$from_east ? ($east - [inst_x $inst]) / $strip : ([inst_x $inst] - $west) / $strip}]
      dict lappend strips $index $inst
    }
    set upward [expr {[port_y $scan_in] < ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set order {}
    foreach index [lsort -integer [dict keys $strips]] {
      set by_y [lsort -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} [dict get $strips $index]]
      lappend order {*}[expr {$upward ? $by_y : [lreverse $by_y]}]
      set upward [expr {!$upward}]
    }
    set gates {}
    foreach inst $order {
      dict lappend gates [clock_gate $inst] $inst
    }
    set order [concat {*}[dict values $gates]]
    lappend chains [list $domain $scan_in $scan_out $order]
  }
}
foreach chain $scan_chains {
  if {![dict exists $domains [lrange $chain 0 1]]} {
    error "scan chain [lrange $chain 2 3] has no flops on clock [lindex $chain 0] and [lindex $chain 1]"
  }
}

# STITCH
# The scan flops have only QN, so every stage inverts. A chain of odd length
# starts with an inverter, so that scan_out repeats scan_in exactly as many
# cycles later as the chain is long. Every chain ends in a buffer at its
# scan_out pin.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Synthesis ties the scan outputs low, and placement may have buffered the tie.
proc remove_tie_off {net} {
  while {$net ne ""} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $drivers]} {
      return
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    set next ""
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "[$net getName] is driven by [$driver getName] ($master) before stitching"
    }
    odb::dbInst_destroy $driver
    if {$next ne "" && ([llength [$next getITerms]] > 1 || [llength [$next getBTerms]])} {
      return
    }
    if {$next ne ""} {
      set tie [[lindex [$next getITerms] 0] getInst]
      odb::dbNet_destroy $next
      set net ""
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    } else {
      set net ""
    }
  }
}

proc cell_name {prefix port} {
  return "${prefix}_[regsub -all {[^A-Za-z0-9]} $port _]"
}

set report [open $::env(FLOW_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain domain scan_in scan_out order
  set first [lindex $order 0]
  set in_net [[$block findBTerm $scan_in] getNet]
  set odd [expr {[llength $order] % 2}]
  if {$odd} {
    set start [odb::dbInst_create $block [$db findMaster $scan_in_inverter] [cell_name scan_start $scan_in]]
    set start_net [odb::dbNet_create $block [cell_name scan_start_net $scan_in]]
    [$start findITerm A] connect $in_net
    [$start findITerm Y] connect $start_net
    $start setLocation {*}[$first getLocation]
    $start setPlacementStatus PLACED
    set in_net $start_net
  }
  [$first findITerm SI] connect $in_net
  set wire 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set inst [lindex $order $i]
    [$inst findITerm SI] connect [output_net $previous]
    incr wire [expr {abs([inst_x $inst] - [inst_x $previous]) + abs([inst_y $inst] - [inst_y $previous])}]
  }

  set out_net [[$block findBTerm $scan_out] getNet]
  remove_tie_off $out_net
  set end [odb::dbInst_create $block [$db findMaster $scan_out_buffer] [cell_name scan_end $scan_out]]
  [$end findITerm A] connect [output_net [lindex $order end]]
  [$end findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set pin_x [expr {min(max([port_x $scan_out], [$core xMin]), [$core xMax] - [[$end getMaster] getWidth])}]
  set pin_y [expr {min(max([port_y $scan_out], [$core yMin]), [$core yMax] - [[$end getMaster] getHeight])}]
  $end setLocation $pin_x $pin_y
  $end setPlacementStatus PLACED

  puts "scan chain $scan_in -> $scan_out: clock [lindex $domain 0], supply [lindex $domain 1],\
    [llength $order] flops, [expr {$odd ? "inverter at the start" : "no inverter"}],\
    [format %.0f [expr {$wire / double($dbu)}]] um"
  puts $report "chain $scan_in $scan_out clock [lindex $domain 0] supply [lindex $domain 1]\
    length [llength $order] start [expr {$odd ? "inverter" : "none"}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
global_connect

# CHECKS
check_constrained

write_verilog $::env(FLOW_DIR)/6_scan_stitch.v
save_checkpoint 6_scan_stitch
