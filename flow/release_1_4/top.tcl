source flow/top/settings.tcl

# DESIGN
set modes {
  func constraints/scan_exit/carbon_lrc_func.sdc
  func_off constraints/scan_exit/carbon_lrc_func_off.sdc
  shift constraints/scan_exit/carbon_lrc_shift.sdc
}
set spare_modes $modes

# PINS
# The pins keep the places of the 1.0 top, so that the new top fits the same
# slot. The pin placer would choose new places for this netlist.
set pin_places build/carbon_lrc/2_floorplan.def
