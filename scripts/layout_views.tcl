# The own checks read a level as a netlist and SPEF written from the same
# database, so that the names agree. A placed layout has only the placement
# estimate of each net. A routed one is extracted with the kit's rules.
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
file mkdir [file dirname $::env(CHECK_OUT)]

if {$::env(CHECK_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 $::env(CHECK_CORNER_NAME)
  extract_parasitics -ext_model_file $::env(CHECK_PLATFORM)/rcx_patterns.rules
  write_spef $::env(CHECK_OUT).spef
} else {
  source $::env(CHECK_PLATFORM)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
}
write_verilog $::env(CHECK_OUT).v
puts "layout views: $::env(CHECK_OUT).v and .spef from $::env(CHECK_DEF), parasitics by $::env(CHECK_PARASITICS)"
