# RELEASE 1.2: SPARE CELLS OF THE TOP
# Groups of spare cells go into free sites of the 1.1 ECO's routed top, one
# beside each unit cluster as the floorplan places it and one beside each
# partition's pin field, so that a later fix can be made in metal alone. The
# partitions are timed by the 1.2 partition's views. No start cell moves and
# no existing net is routed again.
source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
source flow/spares/spare_groups.tcl

# The ECO's own modes, whose case analysis names the clamp enable of 1.1,
# unless the settings give the modes of a top built with that enable
if {[info exists spare_modes]} {
  set modes $spare_modes
} else {
  set modes {
    func constraints/eco/carbon_lrc_func.sdc
    func_off constraints/eco/carbon_lrc_func_off.sdc
    shift constraints/eco/carbon_lrc_shift.sdc
  }
}

# CLUSTERS
# The count is fixed in the specification (Spare cells): 1% of the 11,337
# logic cells of release 1.1 is 9 groups, one for each anchor below. Each unit
# cluster is found by its cells' hierarchical names and anchored at their
# mean place; the power controller's and the APB port's groups also hold the
# asynchronous flop of the reset synchronizers.
set clusters {
  ingress    {u_ingress.entry* u_ingress.dl_data*}       0
  steering   {u_ingress.dl_valid* u_ingress.gen_credit*} 0
  east_end   {u_merge.* u_fifo.* u_counters.*}           0
  power      {u_power.*}                                 1
  apb        {u_apb.*}                                   1
}
set pin_fields {u_part0 u_part1 u_part2 u_part3}
set window_width 19.44       ;# um, a window holds a group
set window_height 4.32       ;# um, sixteen rows
set window_step 1.08         ;# um between window centres along a row
set search_radius 60.0       ;# um around an anchor
set group_spacing 0.0        ;# um; the anchors are apart by their clusters
set supply_net $aon_net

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

# ANCHORS
proc cluster_anchor {name patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {!$matched || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    error "cluster $name: [llength $xs] cells match $patterns"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [llength $xs]
}

# A pin field's anchor is the mean place of the partition instance's signal
# pins, which face the spine.
proc pin_field_anchor {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no partition instance $name"
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "partition $name has no connected signal pins"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [llength $xs]
}

set anchors {}
set level_lines {}
foreach {name patterns with_flop} $clusters {
  lassign [cluster_anchor $name $patterns] x y count
  lappend anchors [list $name $x $y $with_flop]
  lappend level_lines [format "anchor %s: mean of %d cells of %s at (%.3f, %.3f)" $name $count [join $patterns {, }] \
    [microns $x] [microns $y]]
}
foreach name $pin_fields {
  lassign [pin_field_anchor $name] x y count
  lappend anchors [list pins_$name $x $y 0]
  lappend level_lines [format "anchor pins_%s: mean of %d signal pins at (%.3f, %.3f)" $name $count [microns $x] [microns $y]]
}

# Top spares stand only in the top's own rows: inside a row and clear of
# every macro, the partitions included.
proc check_level {} {
  set macros [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        error "[$inst getName] overlaps a macro"
      }
    }
    set index [expr {([$box yMin] - $::row_y0) / $::row_height}]
    set in_row 0
    if {[dict exists $::rows $index]} {
      foreach row [dict get $::rows $index] {
        lassign $row a b site orient y
        if {$y == [$box yMin] && [$box xMin] >= $a && [$box xMax] <= $b} {
          set in_row 1
        }
      }
    }
    if {!$in_row} {
      error "[$inst getName] is not in a row of the top"
    }
  }
}

source flow/spares/place_groups.tcl
