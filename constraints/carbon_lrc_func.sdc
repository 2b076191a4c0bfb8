# FUNCTIONAL MODE, VDD_FT ON
set mode func
set clk_period 1176
set pclk_period 10000

# Test logic is idle in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The scan inputs reach only the scan inputs of flops, which scan_en low
# deselects, so their value cannot matter and they are held too
set_case_analysis 0 [get_ports scan_in*]

source constraints/carbon_lrc_common.sdc
