source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# DESIGN
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# OUTLINE
# The partition's size comes from its abstract. The die is the smallest
# square that holds two columns of partitions with the channel between them
# and two rows with the spine between them. Whichever way has room to spare
# gives it to the east and west margins or to the spine.
set partition [[ord::get_db] findMaster $partition_master]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]

set side [expr {max(2 * $part_width + $channel_width + 2 * $side_margin,
                    2 * $part_height + $spine_height + 2 * $end_margin)}]
set side [snap_up $side $grid_step]
set west_x [snap_up [expr {($side - 2 * $part_width - $channel_width) / 2}] $column_step]
set east_x [snap_down [expr {$side - $west_x - $part_width}] $column_step]
set channel [expr {$east_x - $west_x - $part_width}]
set east_margin [expr {$side - $east_x - $part_width}]
set south_y [snap_up $end_margin $row_height]
set north_y [snap_down [expr {$side - $end_margin - $part_height}] $row_height]
set spine [expr {$north_y - $south_y - $part_height}]
puts [format "floorplan: die %.3f um square, partition %.3f x %.3f, margins %.3f west, %.3f east, %.3f south, %.3f north, channel %.3f, spine %.3f" \
  $side $part_width $part_height $west_x $east_margin $south_y [expr {$side - $north_y - $part_height}] $channel $spine]
if {$channel > $channel_width || $spine < $spine_height || min($west_x, $east_margin) < $side_margin} {
  error "floorplan: the partition outline leaves no legal square die"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_inset $core_inset [expr {$side - $core_inset}] [expr {$side - $core_inset}]]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# PARTITIONS
# Every partition's pins must face the spine. The abstract says which edge
# they are on, and a partition whose pins would face away is mirrored.
set pin_y {}
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend pin_y [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2.0}]
}
set pins_south [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < [$partition getHeight] / 2.0}]

set spine_low [expr {$south_y + $part_height}]
set spine_high $north_y
set spine_centre [expr {($spine_low + $spine_high) / 2}]

foreach {name place} $partition_places {
  lassign [split $place _] row column
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  set faces_north [expr {$row eq "south"}]
  set orient [expr {$faces_north == $pins_south ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# SPINE MACROS
# The counter halves and the event buffer stand at the east end of the spine,
# centred on it. Their pins are on their west edge. The counter halves face
# each other across one pin channel, and the event buffer sits east of them
# with its pins towards the counter logic.
set ram [[ord::get_db] findMaster fakeram_256x64]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set regfile_width [microns [$regfile getWidth]]
set regfile_height [microns [$regfile getHeight]]

set counter_halves {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend counter_halves [$inst getName]
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend buffers [$inst getName]
  }
}
set counter_halves [lsort $counter_halves]
if {[llength $counter_halves] != 2 || [llength $buffers] != 1} {
  error "floorplan: expected two counter halves and one event buffer, found $counter_halves $buffers"
}

set east_end [expr {$side - $east_margin}]
set x [snap_down [expr {$east_end - $regfile_width}] $column_step]
set y [snap [expr {$spine_centre - $regfile_height / 2}] $grid_step]
place_macro -macro_name [lindex $buffers 0] -location [list $x $y] -orientation R0 -exact

set y [snap [expr {$spine_centre - $ram_height / 2}] $grid_step]
set x [snap_down [expr {$x - $macro_gap - $ram_width}] $column_step]
place_macro -macro_name [lindex $counter_halves 1] -location [list $x $y] -orientation R0 -exact
set x [snap_down [expr {$x - $macro_gap - $ram_width}] $column_step]
place_macro -macro_name [lindex $counter_halves 0] -location [list $x $y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Row pieces in the margins beside the partitions would be too narrow for
# taps, so they are removed and the margins there stay free of cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set margin_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set beside_partition [expr {[$box yMin] < $spine_low * $dbu || [$box yMax] > $spine_high * $dbu}]
  set in_margin [expr {[$box xMax] <= $west_x * $dbu || [$box xMin] >= ($east_x + $part_width) * $dbu}]
  set north_or_south [expr {[$box yMin] >= ($north_y + $part_height) * $dbu || [$box yMax] <= $south_y * $dbu}]
  if {$beside_partition && $in_margin && !$north_or_south} {
    odb::dbRow_destroy $row
    incr margin_rows
  }
}
puts "floorplan: $margin_rows row pieces removed from the margins beside the partitions"
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Descriptor pins on the west edge and event pins on the east edge, both
# within the spine. The rest enter on the south edge around clk, which sits
# below the centre of the spine so that the clock root is central.
set centre [expr {$side / 2}]
set spine_range "[format %.3f [expr {$spine_low + 2}]]-[format %.3f [expr {$spine_high - 2}]]"
set_io_pin_constraint -pin_names [get_ports desc_*] -region left:$spine_range
set_io_pin_constraint -pin_names [get_ports evt_*] -region right:$spine_range

set field_west [expr {$centre - $south_pin_field / 2}]
set field_east [expr {$centre + $south_pin_field / 2}]
set_io_pin_constraint -pin_names [get_ports clk] \
  -region bottom:[format %.3f [expr {$centre - 0.5}]]-[format %.3f [expr {$centre + 0.5}]]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] \
  -region bottom:[format %.3f $field_west]-[format %.3f [expr {$centre - 1}]]
set_io_pin_constraint -pin_names [get_ports {pwr_* rst_n scan_*}] \
  -region bottom:[format %.3f [expr {$centre + 1}]]-[format %.3f $field_east]
if {[info exists pin_places]} {
  # Every pin takes the shape and place that it has in the reference DEF, so
  # that the placer does not choose new places for this netlist.
  set file [open $pin_places]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != $dbu} {
    error "pin places: $pin_places is not in units of $dbu a micron"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "pin places: $pin_places has no PINS section"
  }
  set tech [ord::get_db_tech]
  set copied 0
  foreach {-> name layer x1 y1 x2 y2 x y orient} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $pins] {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "pin places: no port $name in this netlist"
    }
    if {$orient ne "N"} {
      error "pin places: $name is placed $orient, and only N is read"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  set ports [llength [$block getBTerms]]
  if {$copied != $ports} {
    error "pin places: $copied pins read from $pin_places for $ports ports"
  }
  puts "pin places: $copied pins as in $pin_places"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

# CLAMPS AND PARTITION CLOCK GATES
# Each clamp and each partition clock gate is placed by its partition's pin
# edge, in the nearest free sites of the rows next to the pin it serves, and
# fixed there before global placement. Every partition output must reach
# exactly one clamp.
set taken [dict create]

proc row_cells {row} {
  global block taken
  set box [$row getBBox]
  set key [$row getName]
  if {[dict exists $taken $key]} {
    return [dict get $taken $key]
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
    if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
    lappend spans [list [$ibox xMin] [$ibox xMax]]
  }
  dict set taken $key $spans
  return $spans
}

# Rows of the spine from the pin edge outwards, for a partition whose pin
# edge is at edge_y, on the side given by step (-1 below, +1 above).
proc rows_from_edge {edge_y step} {
  global block
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {($middle - $edge_y) * $step > 0} {
      lappend found [list [expr {abs($middle - $edge_y)}] $row]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

proc place_by_pin {inst target_x rows} {
  global taken dbu
  set width [[$inst getMaster] getWidth]
  set rows_tried 0
  foreach row $rows {
    set box [$row getBBox]
    if {$target_x < [$box xMin] - 20 * $dbu || $target_x > [$box xMax] + 20 * $dbu} continue
    if {[incr rows_tried] > 12} break
    set site [[$row getSite] getWidth]
    set spans [row_cells $row]
    set best {}
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach sign {1 -1} {
        set x [expr {[$box xMin] + (round(($target_x - [$box xMin]) / double($site)) + $sign * $shift) * $site}]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set free 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best $x
          break
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} continue
    $inst setOrient [$row getOrient]
    $inst setLocation $best [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$row getName] [list $best [expr {$best + $width}]]
    return
  }
  error "floorplan: no free site for [$inst getName] near the partition pins"
}

set gate_cells 0
set clamp_cells 0
foreach {name place} $partition_places {
  set part [$block findInst $name]
  set box [$part getBBox]
  if {[string match south_* $place]} {
    set rows [rows_from_edge [$box yMax] 1]
  } else {
    set rows [rows_from_edge [$box yMin] -1]
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    if {[$iterm isOutputSignal]} {
      set clamps [lmap load [$net getITerms] {
        expr {[string match $clamp_pattern [[$load getInst] getName]] ? [$load getInst] : [continue]}
      }]
      if {[llength $clamps] != 1} {
        error "floorplan: $name/[[$iterm getMTerm] getName] reaches [llength $clamps] clamps"
      }
      place_by_pin [lindex $clamps 0] $pin_x $rows
      incr clamp_cells
    } elseif {[[$iterm getMTerm] getName] eq $partition_clock} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] ne $part} {
          place_by_pin [$driver getInst] $pin_x $rows
          incr gate_cells
        }
      }
    }
  }
}
puts "floorplan: $clamp_cells clamp cells and $gate_cells clock gates placed by their partition pins"
if {$gate_cells != [llength $partition_places] / 2} {
  error "floorplan: expected one clock gate for each partition"
}

# KEPT CELLS
# The clamps and the power controller's gates are kit cells that the
# specification names. Where the settings list them, they are marked
# dont_touch here, and the mark is saved with the database, so that no later
# stage resizes, removes or rebuilds them. Each pattern must find a cell.
if {[info exists kept_cells]} {
  set kept 0
  foreach pattern $kept_cells {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr found
      }
    }
    if {!$found} {
      error "floorplan: no cell matches the kept pattern $pattern"
    }
    incr kept $found
  }
  puts "floorplan: $kept kept cells marked dont_touch"
}

save_checkpoint 2_floorplan
