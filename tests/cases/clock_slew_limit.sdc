# Functional constraints with a clock-path slew limit of 1 ps, which no clock pin meets
source constraints/carbon_lrc_func.sdc
set_max_transition 1 -clock_path [all_clocks]
