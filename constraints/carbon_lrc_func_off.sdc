# FUNCTIONAL MODE, VDD_FT OFF
set mode func_off
set clk_period 1176
set pclk_period 10000

# Test logic is idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The scan inputs reach only the scan inputs of flops, which scan_en low
# deselects, so their value cannot matter and they are held too
set_case_analysis 0 [get_ports scan_in*]

# The partitions are unpowered and isolated. Holding the clamp enable low
# forces every clamp output to 0, so nothing from a partition output is timed.
set_case_analysis 0 [get_pins u_power.u_open_or.u_cell/Y]

# The power controller keeps the partition clock gates shut while VDD_FT is off
set_case_analysis 0 [get_pins u_pcg*/ENA]

source constraints/carbon_lrc_common.sdc
