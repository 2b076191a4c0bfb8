source flow/top/settings.tcl

# DESIGN
set modes {
  func constraints/grade_950/carbon_lrc_func.sdc
  func_off constraints/grade_950/carbon_lrc_func_off.sdc
  shift constraints/grade_950/carbon_lrc_shift.sdc
}
set spare_modes $modes

# KEPT CELLS
# The clamps and the power controller's gates, which the specification builds
# from kit cells, are dont_touch from the floorplan on.
set kept_cells {u_clamp*.u_and.u_cell u_power.u_*.u_cell}

# TIMING
# desc_ready, evt_valid and apb_pready are each their register AND the
# synchronized reset, which rst_n or presetn clears at once, and each must
# fall in the cycle the reset is asserted. That path runs through the clear
# arc of the reset synchronizer, which the timer leaves out unless told, so
# the stages time it, against the bounds of the constraints' reset-to-ready
# section.
set ::sta_preset_clear_arcs_enabled 1

# HOLD AT THE INPUTS
# The ECO stage repairs each input on clk against its flat reading as well,
# with port_hold_extra ps beyond the hold margin, since the sign-off
# extraction reads about 4 ps less hold on these paths than the flow's.
set port_hold_reading flat
set port_hold_extra 4

# PINS
# The pins take the places of the 850 MHz grade's top, so that either grade
# fits the same slot. The pin placer would choose new places for this
# netlist.
set pin_places build/carbon_lrc/2_floorplan.def
