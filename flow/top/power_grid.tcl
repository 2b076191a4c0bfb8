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
# Power and ground straps come in pairs on M8 and M9, and a pair lies under
# every bump row and column, with more pairs between at the same pitch.
# Offsets count from the grid's own origin, the core for the standard-cell
# grid and each partition's corner for its grid.
lassign $strap_m8 m8_width m8_pitch
lassign $strap_m9 m9_width m9_pitch
set pair_start [expr {$bump_first - ($strap_pair_gap + $m9_width) / 2}]

proc pair_offset {origin pitch} {
  global pair_start
  set offset [expr {fmod($pair_start - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {round($offset * 1000) / 1000.0}]
}

set link_start [expr {$bump_first + $m9_pitch / 2}]

proc link_offset {origin} {
  global link_start bump_pitch
  set offset [expr {fmod($link_start - $origin, $bump_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $bump_pitch}]
  }
  return [expr {round($offset * 1000) / 1000.0}]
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
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $strap_pair_gap \
  -offset [pair_offset $core_y $m8_pitch] -nets [list $aon_net $ground_net]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing $strap_pair_gap \
  -offset [pair_offset $core_x $m9_pitch] -nets [list $aon_net $ground_net]

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $bump_pitch \
  -offset [link_offset $core_y] -nets $switched_net
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
  -offset [link_offset $core_x] -nets $switched_net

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
# Link straps of the switched rail lie midway between the strap pairs, one
# on each layer per bump pitch. The standard-cell grid carries them on over
# the spine, where the M8 and M9 links cross, so that the four partitions'
# grids are one net in metal.
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  define_pdn_grid -name grid_$name -macro -instances $name -grid_over_boundary \
    -halo $macro_halo -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid grid_$name -layer M7 -width $m7_width -pitch $partition_m7_pitch -offset 1.0 \
    -nets [list $switched_net $ground_net]
  add_pdn_stripe -grid grid_$name -layer M8 -width $m8_width -pitch $m8_pitch -spacing $strap_pair_gap \
    -offset [pair_offset $y0 $m8_pitch] -nets [list $switched_net $ground_net]
  add_pdn_stripe -grid grid_$name -layer M9 -width $m9_width -pitch $m9_pitch -spacing $strap_pair_gap \
    -offset [pair_offset $x0 $m9_pitch] -nets [list $switched_net $ground_net]
  add_pdn_stripe -grid grid_$name -layer M8 -width $m8_width -pitch $bump_pitch \
    -offset [link_offset $y0] -nets $switched_net
  add_pdn_stripe -grid grid_$name -layer M9 -width $m9_width -pitch $bump_pitch \
    -offset [link_offset $x0] -nets $switched_net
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

# BUMP PINS
# Each bump lands on the M9 strap of its own net under its pad. That piece
# of strap is the net's pin, and three points along it are the feed points
# for the drop analysis.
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
      if {abs($strap_x - $x) > $half} continue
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
puts $toml "# Bump feed points of the top, three on each bump's M9 strap; written by flow/top/power_grid.tcl"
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
