# Both levels are linked into one design, so the partitions are timed by
# their own cells and wires instead of by their abstract.
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# PARASITICS
# One partition layout serves every copy.
set copies [get_cells -filter "ref_name == $::env(CHECK_PARTITION)" *]
if {![llength $copies]} {
  error "no instance of $::env(CHECK_PARTITION) in $::env(CHECK_TOP)"
}
read_spef $::env(CHECK_TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(CHECK_PARTITION_SPEF)
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree. A
# placed layout has no tree yet, and its clocks stay ideal.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top's constraints derate only its own SRAMs. The partition's SRAMs are
# typical views too and take the same 10% as in the partition's constraints.
set partition_srams [get_lib_cells -quiet $::env(CHECK_PARTITION_SRAMS)]
if {![llength $partition_srams]} {
  error "no library cell matches $::env(CHECK_PARTITION_SRAMS)"
}
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams
