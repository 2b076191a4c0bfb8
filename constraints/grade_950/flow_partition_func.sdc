# CLOCK
create_clock -name clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The clock-path limit is set for the slow corner, as derived in the
# specification's clocking section.
set_max_transition 70 -clock_path [get_clocks clk]

# MODE
# Scan shift is off in functional operation: scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# PORTS
# The spine's wires and cells outside the partition take the same time in
# either grade, so the outside shares stay as they were at 1,176 ps.
set input_budget 350
set output_budget 470
source constraints/flow_partition_ports.sdc
