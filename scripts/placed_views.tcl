# A placed layout has no extracted parasitics. Until the routed views exist,
# the own checks read the placement estimate of each net, written as SPEF,
# and a netlist written from the same database so that the names agree.
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_PLATFORM)/setRC.tcl

file mkdir [file dirname $::env(CHECK_OUT)]
estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
write_verilog $::env(CHECK_OUT).v
puts "placed views: $::env(CHECK_OUT).v and .spef from $::env(CHECK_DEF)"
