# Worst setup slack of each path class at the slow corner, in every mode, on
# one stage's database: ideal clocks and placement wires before the tree,
# propagated clocks after it, and extracted wires once routed.
source flow/common/checkpoint.tcl
source flow/common/corners.tcl
source $::env(FLOW_SETTINGS)
set stage $::env(CLASS_STAGE)
load_checkpoint $stage
set_thread_count $::env(FLOW_THREADS)
read_modes
set stage_number [lindex [split $stage _] 0]
if {$stage_number >= 8} {
  read_modes_after_tree
}
if {$stage_number >= 10} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# CLASSES
# Each class is a pair of -from and -to object lists; an empty side is open.
proc registers_named {pattern} {
  get_cells -quiet -filter "is_sequential == true" $pattern
}
proc gate_enables {} {
  get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"
}
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {$::env(CLASS_LEVEL) eq "partition"} {
  set classes [list \
    "bypass compare chain" [registers_named u_lookup.lookup_bypass_score*] [registers_named u_classify.holds_q*] \
    "into the macros" {} [get_pins -quiet -of_objects $macros -filter "direction == input"] \
    "from the macros" $macros {} \
    "from the inputs" [all_inputs] {} \
    "to the outputs" {} [all_outputs] \
    "any path" {} {}]
} else {
  set partitions [get_cells -quiet -filter "ref_name == flow_partition" *]
  set classes [list \
    "clock-gate enables" {} [gate_enables] \
    "descriptor inputs" [get_ports desc_*] {} \
    "event outputs" {} [get_ports evt_*] \
    "from the partitions" $partitions {} \
    "into the partitions" {} [get_pins -quiet -of_objects $partitions -filter "direction == input"] \
    "into the macros" {} [get_pins -quiet -of_objects $macros -filter "direction == input"] \
    "asynchronous ports" [get_ports {pwr_good rst_n presetn}] {} \
    "any path" {} {}]
}

# REPORT
puts [format "%-24s %10s %10s %10s" "class ($stage)" {*}[dict keys $modes]]
foreach {name from to} $classes {
  set line [format "%-24s" $name]
  foreach {mode sdc} $modes {
    if {![llength $from] && ![llength $to]} {
      append line [format " %10.1f" [worst_slack -max -scene $mode]]
      continue
    }
    set options [list -scene $mode -path_delay max]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set slacks [lmap path [find_timing_paths {*}$options] { get_property $path slack }]
    if {[llength $slacks]} {
      append line [format " %10.1f" [tcl::mathfunc::min {*}$slacks]]
    } else {
      append line [format " %10s" "no path"]
    }
  }
  puts $line
}
