# Shift constraints with a setup uncertainty longer than the shift period, which no path meets
source constraints/carbon_lrc_shift.sdc
set_clock_uncertainty -setup 20000 [all_clocks]
