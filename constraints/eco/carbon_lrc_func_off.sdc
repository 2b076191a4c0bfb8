# FUNCTIONAL MODE, VDD_FT OFF
source constraints/carbon_lrc_func_off.sdc

# The chain-output clamps stay shut while VDD_FT is off. scan_mode low already
# holds this enable, and the case names it as the UPF's second isolation signal.
set_case_analysis 0 [get_pins u_power.u_rail_and.u_cell/Y]
