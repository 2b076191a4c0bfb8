# SCAN SHIFT, VDD_FT ON (release 1.3)
# The case of release 1.1 stands, rechecked against the new clamp term:
# u_power.u_rail_and/Y at 1, since the test protocol starts shifting only
# after the rail term has risen and shift is specified with VDD_FT on. Through
# u_power.u_open_or it holds the functional clamp enable at 1 whatever the
# open phase and the rail request shifted into the controller are, so the
# path through u_power.u_req_and and u_power.u_open_and is not timed here,
# as the open phase's path through u_open_and was not in 1.1.
source constraints/eco/carbon_lrc_shift.sdc
