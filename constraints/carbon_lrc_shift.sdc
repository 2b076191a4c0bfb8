# SCAN SHIFT, VDD_FT ON
set mode shift
set clk_period 10000
set pclk_period 10000

# Shift with test mode held, which keeps the clamps open and pwr_req high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/carbon_lrc_common.sdc
