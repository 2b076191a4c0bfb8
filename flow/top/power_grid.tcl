source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

load_checkpoint 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {[$die xMax] / double($dbu)}]

set partitions {}
foreach {name place} $partition_places {
  lappend partitions $name
}

# SUPPLY NETS
# The partitions' own VDD is the switched rail. Everything else in the top,
# the SRAMs included, is on the always-on rail. VSS is common.
add_global_connection -net $switched_net -inst_pattern "^([join $partitions |])\$" -pin_pattern {^VDD$} -power
add_global_connection -net $aon_net -inst_pattern "^(?!([join $partitions |])\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

foreach name $partitions {
  set net [[[ord::get_db_block] findInst $name] findITerm VDD]
  if {[[$net getNet] getName] ne $switched_net} {
    error "grid: $name VDD is not on $switched_net"
  }
}

set_voltage_domain -name CORE -power $aon_net -ground $ground_net -secondary_power $switched_net

# BUMPS
# A square array at the bump pitch, centred on the die, with power and ground
# in a checkerboard. A bump whose centre lies over a partition carries the
# switched rail, every other power bump the always-on rail. The top's own
# power bumps are few, so the checkerboard takes the phase that gives the
# always-on rail more of them.
set bump_count [expr {int(floor(($side - $bump_size) / $bump_pitch)) + 1}]
set bump_first [expr {($side - ($bump_count - 1) * $bump_pitch) / 2}]

proc over_partition {x y} {
  global block dbu partitions
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set best_aon -1
foreach phase {0 1} {
  set layout {}
  for {set i 0} {$i < $bump_count} {incr i} {
    for {set j 0} {$j < $bump_count} {incr j} {
      set x [expr {$bump_first + $i * $bump_pitch}]
      set y [expr {$bump_first + $j * $bump_pitch}]
      if {($i + $j + $phase) % 2} {
        set net $ground_net
      } elseif {[over_partition $x $y]} {
        set net $switched_net
      } else {
        set net $aon_net
      }
      lappend layout [list $net $x $y]
    }
  }
  set aon [llength [lsearch -all -index 0 $layout $aon_net]]
  if {$aon > $best_aon} {
    set best_aon $aon
    set bumps $layout
  }
}

# STRAP POSITIONS
# M8 and M9 carry power and ground straps in pairs, one pair in each slot of
# the bump pitch, with the first pair centred under each bump row and column,
# so that a bump's pad covers a strap of its net in two pairs. The middle slot
# holds a switched-rail link strap instead.
lassign $strap_m8 m8_width m8_pitch
lassign $strap_m9 m9_width m9_pitch
set slots [expr {round($bump_pitch / $m9_pitch)}]
set link_slot [expr {$slots / 2}]

# Each slot repeats at the bump pitch over the grid's extent, from low to
# high across the straps, and offsets count from low. A pair that would cross
# the edge of the extent is left out, since the grid builder narrows it there
# below the spacing that its neighbour needs.
proc add_strap_slots {grid layer width pitch low high power} {
  global bump_first bump_pitch strap_pair_gap ground_net switched_net slots link_slot
  set reach [expr {$width + $strap_pair_gap / 2}]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set centre [expr {$bump_first + $slot * $pitch}]
    set first [expr {$centre - $bump_pitch * floor(($centre - $low - $reach) / $bump_pitch)}]
    set count [expr {int(floor(($high - $reach - $first) / $bump_pitch)) + 1}]
    if {$count < 1} continue
    if {$slot == $link_slot} {
      add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $bump_pitch \
        -offset [format %.3f [expr {$first - $low}]] -number_of_straps $count -nets $switched_net
    } else {
      add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $bump_pitch -spacing $strap_pair_gap \
        -offset [format %.3f [expr {$first - ($strap_pair_gap + $width) / 2 - $low}]] -number_of_straps $count \
        -nets [list $power $ground_net]
    }
  }
}

# STANDARD-CELL GRID
# Rails on M1 and M2 and straps up to M6 follow the platform's own grid. M7
# to M9 carry the always-on rail over the spine, the channel and the margins.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
lassign $strap_m5 m5_width m5_pitch
lassign $strap_m6 m6_width m6_pitch
lassign $strap_m7 m7_width m7_pitch

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.300 -nets [list $aon_net $ground_net]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513 -nets [list $aon_net $ground_net]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 -nets [list $aon_net $ground_net]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
add_strap_slots core M8 $m8_width $m8_pitch $core_y $core_top $aon_net
add_strap_slots core M9 $m9_width $m9_pitch $core_x $core_right $aon_net

# The margins between the core edge and the partitions' halos are too narrow
# for a slot pair. Each gets a narrower pair of its own, since the grid builder
# would otherwise add two straps there closer than their spacing.
lassign $strap_margin margin_width margin_gap
set margin_span [expr {2 * $margin_width + $margin_gap}]
foreach {layer low high} [list M8 $core_y $core_top M9 $core_x $core_right] {
  set extent [expr {$high - $low}]
  foreach offset [list [expr {$margin_width / 2}] [expr {$extent - $margin_span}]] {
    add_pdn_stripe -grid core -layer $layer -width $margin_width -spacing $margin_gap -pitch $extent \
      -offset [format %.3f $offset] -number_of_straps 1 -nets [list $aon_net $ground_net]
  }
}

# The deck's via spacing needs wider cut pitches above M5 than pdngen's own
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# The partitions end their grid on M6 with pins there. Over each one the top
# lays switched-rail and ground straps on M7 to M9 and joins them to those pins.
# The standard-cell grid stops a halo short of each partition, which holds no
# rows, so that the partition's signal pins are reached on M5 and M6 clear of
# the straps.
# The switched rail's link straps run on through the standard-cell grid over
# the spine and the channel, so that the four partitions' grids are one net
# in metal.
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  define_pdn_grid -name grid_$name -macro -instances $name -grid_over_boundary \
    -halo $macro_halo -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid grid_$name -layer M7 -width $m7_width -pitch $partition_m7_pitch -offset 1.0 \
    -nets [list $switched_net $ground_net]
  add_strap_slots grid_$name M8 $m8_width $m8_pitch $y0 $y1 $switched_net
  add_strap_slots grid_$name M9 $m9_width $m9_pitch $x0 $x1 $switched_net
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid grid_$name -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid grid_$name -layers {M8 M9} -cut_pitch 0.114
}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro. Their current comes in
# at one spot, so M5 straps at a finer pitch than the core's take it up.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $m5_width -pitch $sram_m5_pitch -offset 0.3 \
  -nets [list $aon_net $ground_net]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Untrimmed, the M9 straps reach the bumps at the partition edges
pdngen -skip_trim

# STRAPS ACROSS THE HALOS
# The grids stop short of each other at the partition halos, which leaves the
# spine's ground fed only by the three ground bumps within it. Each M8 and M9
# strap of the ground or the switched rail that a halo cuts is joined again
# across the gap. These layers carry no signals, so only the gap is filled.
set halo_gap [expr {round(3 * $macro_halo * $dbu)}]
set joined 0
foreach layer_name {M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  foreach net_name [list $ground_net $switched_net] {
    set net [$block findNet $net_name]
    set pieces {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend pieces [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
        } else {
          lappend pieces [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
        }
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach low $pieces {
      foreach high $pieces {
        lassign $low side_a side_b low_start low_end
        lassign $high high_a high_b high_start high_end
        if {$high_a != $side_a || $high_b != $side_b} continue
        if {$high_start <= $low_end || $high_start - $low_end > $halo_gap} continue
        if {$vertical} {
          odb::dbSBox_create $wire $layer $side_a $low_end $side_b $high_start STRIPE
        } else {
          odb::dbSBox_create $wire $layer $low_end $side_a $high_start $side_b STRIPE
        }
        incr joined
      }
    }
  }
}
puts "grid: $joined strap gaps at the partition halos joined"

# BUMP PINS
# Each bump lands on the M9 straps of its own net that lie wholly under its
# pad. Those pieces of strap are the net's pins, and three points along each
# are the feed points for the drop analysis.
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_size / 2}]
set sources [dict create]
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set landed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
      set strap_x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      set strap_half [expr {([$sbox xMax] - [$sbox xMin]) / 2.0 / $dbu}]
      if {abs($strap_x - $x) + $strap_half > $half} continue
      set low [expr {max([$sbox yMin], round(($y - $half) * $dbu))}]
      set high [expr {min([$sbox yMax], round(($y + $half) * $dbu))}]
      if {$high - $low < $bump_size * $dbu / 2} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$sbox xMin] $low [$sbox xMax] $high
      $bpin setPlacementStatus FIRM
      foreach step {-1 0 1} {
        dict lappend sources $net_name [list M9 [format %.3f $strap_x] [format %.3f [expr {$y + $step * $half * 0.75}]]]
      }
      incr landed
    }
  }
  if {!$landed} {
    puts "grid: the bump at $x $y has no $net_name strap under it"
  }
}

# IR SOURCES
# Written for the sign-off configuration's [power] table.
set toml [open $::env(FLOW_DIR)/ir_sources.toml w]
puts $toml "# Bump feed points of the top, three on each M9 strap under a bump; written by flow/top/power_grid.tcl"
foreach net_name [lsort [dict keys $sources]] {
  set points [lmap point [dict get $sources $net_name] { format {["%s", %s, %s]} {*}$point }]
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml

set counts {}
foreach net_name [list $aon_net $switched_net $ground_net] {
  lappend counts "$net_name [llength [lsearch -all -index 0 $bumps $net_name]]"
}
puts "grid: $bump_count x $bump_count bumps at $bump_pitch um: [join $counts {, }]"

save_checkpoint 3_power_grid
