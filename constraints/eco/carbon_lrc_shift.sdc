# SCAN SHIFT, VDD_FT ON
source constraints/carbon_lrc_shift.sdc

# The test protocol starts shifting only after the rail term has risen, and
# shift is specified with VDD_FT on, so the test-mode clamp enable is high.
# This opens every clamp, as scan_mode alone did in release 1.0.
set_case_analysis 1 [get_pins u_power.u_rail_and.u_cell/Y]
