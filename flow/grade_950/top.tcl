source flow/top/settings.tcl

# DESIGN
set modes {
  func constraints/grade_950/carbon_lrc_func.sdc
  func_off constraints/grade_950/carbon_lrc_func_off.sdc
  shift constraints/grade_950/carbon_lrc_shift.sdc
}
