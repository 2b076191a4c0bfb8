# FUNCTIONAL MODE, VDD_FT OFF
set mode func_off
set clk_period 1052
set pclk_period 10000
set grade_period 1052

# Test logic is idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The scan inputs reach only the scan inputs of flops, which scan_en low
# deselects, so their value cannot matter and they are held too
set_case_analysis 0 [get_ports scan_in*]

# The partitions are unpowered and isolated. With VDD_FT off the controller
# is in OFF, so the open phase, the rail request and the rail term are low,
# each of which holds the functional clamp enable at 0. That forces every
# clamp output to 0, so nothing from a partition output is timed.
set_case_analysis 0 [get_pins u_power.u_open_or.u_cell/Y]

# The chain-output clamps stay shut too: scan_mode and the rail term are low.
set_case_analysis 0 [get_pins u_power.u_rail_and.u_cell/Y]

# The power controller keeps the partition clock gates shut while VDD_FT is off
set_case_analysis 0 [get_pins u_pcg*/ENA]

source constraints/grade_950/carbon_lrc_common.sdc
