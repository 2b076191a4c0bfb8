# FUNCTIONAL MODE, VDD_FT ON
set mode func
set clk_period 1052
set pclk_period 10000
set grade_period 1052

# Test logic is idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The scan inputs reach only the scan inputs of flops, which scan_en low
# deselects, so their value cannot matter and they are held too
set_case_analysis 0 [get_ports scan_in*]

# With scan_mode low the test-mode clamp enable u_power.u_rail_and is 0, and
# the clamp enable is rail term AND open phase AND rail request. Each input
# of u_power.u_req_and and u_power.u_open_and toggles in this mode, so no case
# value is set on them.
source constraints/grade_950/carbon_lrc_common.sdc
