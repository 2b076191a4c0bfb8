# Functional constraints with a setup uncertainty longer than the clock period, which no path meets
source constraints/carbon_lrc_func.sdc
set_clock_uncertainty -setup 2000 [get_clocks clk]
