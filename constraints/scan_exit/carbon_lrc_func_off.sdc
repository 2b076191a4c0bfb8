# FUNCTIONAL MODE, VDD_FT OFF (release 1.3)
# The cases of release 1.1 stand, rechecked against the new clamp term:
# - u_power.u_open_or/Y at 0: with VDD_FT off the controller is in OFF, so
#   the open phase and the rail request are low, and the rail term is low as
#   well; each alone now holds the functional clamp enable at 0.
# - u_power.u_rail_and/Y at 0: scan_mode is low, and the rail term is low.
source constraints/eco/carbon_lrc_func_off.sdc
