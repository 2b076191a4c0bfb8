# SCAN SHIFT, VDD_FT ON
set mode shift
set clk_period 10000
set pclk_period 10000
set grade_period 1052

# Shift with test mode held, which keeps the clamps open and pwr_req high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The test protocol starts shifting only after the rail term has risen, and
# shift is specified with VDD_FT on, so the test-mode clamp enable is high.
# Through u_power.u_open_or it holds every clamp enable at 1, whatever the
# open phase and the rail request shifted into the controller are.
set_case_analysis 1 [get_pins u_power.u_rail_and.u_cell/Y]

source constraints/grade_950/carbon_lrc_common.sdc
