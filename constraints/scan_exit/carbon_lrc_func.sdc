# FUNCTIONAL MODE, VDD_FT ON (release 1.3)
# scan_mode is held low, as in every release. In release 1.3 this no longer
# makes the clamp enable the open phase alone: with scan_mode low the
# test-mode enable u_power.u_rail_and is 0, and the clamp enable is
# rail term AND open phase AND rail request, so the paths from the open
# phase, the rail request flop and the rail synchronizer through
# u_power.u_req_and and u_power.u_open_and to the clamps are timed. No case
# value is set on these gates, since each of their inputs toggles in this
# mode. The inverter u_power.u_test_inv has no load in this release.
source constraints/eco/carbon_lrc_func.sdc
