# FUNCTIONAL MODE, VDD_FT OFF (release 1.4)
# The constraints of release 1.3, and the bounds of reset to ready, which the
# layout stages of the 1.4 top time.
source constraints/scan_exit/carbon_lrc_func_off.sdc
source constraints/release_1_4/carbon_lrc_reset_ready.sdc
