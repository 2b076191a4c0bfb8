source flow/partition/settings.tcl

# DESIGN
set modes {
  func constraints/grade_950/flow_partition_func.sdc
  func_off constraints/grade_950/flow_partition_func_off.sdc
  shift constraints/flow_partition_shift.sdc
}
