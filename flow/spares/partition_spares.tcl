# RELEASE 1.2: SPARE CELLS OF THE PARTITION
# Groups of spare cells go into free sites of the routed 1.0 partition, on a
# regular grid over the standard-cell rows, so that a later fix can be made in
# metal alone. No start cell moves and no existing net is routed again.
source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
source flow/spares/spare_groups.tcl

# The count is fixed in the specification (Spare cells): 1% of the 21,362
# logic cells of release 1.0 is 18 groups of 12 spares.
set group_count 18
set window_width 19.44       ;# um, a window holds a group
set window_height 4.32       ;# um, sixteen rows
set window_step 1.08         ;# um between window centres along a row
set search_radius 40.0       ;# um around a grid point
set group_spacing 13.5       ;# um between window centres, half the pitch
set supply_net $power_net    ;# VDD_FT at the top

# START
read_libraries
read_db $::env(SPARES_START)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

record_start
read_rows
set utilization_before [core_utilization]

# GRID
# The pitch follows from the count and the rows' area: a square of the area
# per group. Points lie on a square lattice over the core, and only those on a
# row count, which keeps them out of the SRAMs and halos. The pitch is scaled
# in steps of 0.5%, nearest first, and the lattice's offset from the core's
# corner moved in steps of 5% of the pitch, nearest the centre first, until
# exactly the planned count of points lies on rows.
set row_area 0.0
dict for {index row_list} $rows {
  foreach row $row_list {
    lassign $row a b
    set row_area [expr {$row_area + double($b - $a) * $row_height}]
  }
}
set base_pitch [expr {sqrt($row_area / $group_count)}]
set core [$block getCoreArea]

proc on_row {x y} {
  set index [expr {($y - $::row_y0) / $::row_height}]
  if {$y < $::row_y0 || ![dict exists $::rows $index]} {
    return 0
  }
  foreach row [dict get $::rows $index] {
    lassign $row a b
    if {$x >= $a && $x < $b} {
      return 1
    }
  }
  return 0
}

proc grid_points {pitch offset_x offset_y} {
  set points {}
  set core $::core
  for {set y [expr {[$core yMin] + $pitch * $offset_y}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch * $offset_x}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set px [expr {round($x)}]
      set py [expr {round($y)}]
      if {[on_row $px $py]} {
        lappend points [list $px $py]
      }
    }
  }
  return $points
}

set lattices {}
for {set step 0} {$step <= 40 && ![llength $lattices]} {incr step} {
  foreach scale [lsort -unique -real [list [expr {1.0 - $step * 0.005}] [expr {1.0 + $step * 0.005}]]] {
    for {set i 1} {$i < 20} {incr i} {
      for {set j 1} {$j < 20} {incr j} {
        set offset_x [expr {$i * 0.05}]
        set offset_y [expr {$j * 0.05}]
        set points [grid_points [expr {$base_pitch * $scale}] $offset_x $offset_y]
        if {[llength $points] == $group_count} {
          lappend lattices [list [expr {abs($offset_x - 0.5) + abs($offset_y - 0.5)}] $scale $offset_x $offset_y $points]
        }
      }
    }
  }
}
if {![llength $lattices]} {
  error "no lattice within 20% of the pitch [format %.2f [microns $base_pitch]] um puts $group_count points on rows"
}
lassign [lindex [lsort -real -index 0 $lattices] 0] offset_distance scale offset_x offset_y points
set pitch [expr {$base_pitch * $scale}]
set grid_line [format "grid: rows %.1f um2, %d groups, area pitch %.2f um, pitch %.2f um (scale %.3f), offset %.2f, %.2f of the pitch" \
  [expr {$row_area / $dbu / $dbu}] $group_count [microns $base_pitch] [microns $pitch] $scale $offset_x $offset_y]
puts $grid_line

# ANCHORS
# The grid points, west to east and south to north within a column
set anchors [lmap point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  list grid {*}$point 0
}]
set level_lines [list $grid_line]

# The partition's utilization stays inside the floorplan check's band.
proc check_level {} {
  global utilization utilization_after utilization_tolerance
  if {abs($utilization_after - $utilization) > $utilization_tolerance} {
    error [format "utilization %.2f%% is outside %.0f%% +- %.0f%%" [expr {100 * $utilization_after}] \
      [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
  }
}

source flow/spares/place_groups.tcl
