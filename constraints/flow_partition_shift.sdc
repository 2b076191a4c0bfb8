# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The clock-path limit is set for the slow corner, as derived in the
# specification's clocking section.
set_max_transition 70 -clock_path [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS
set input_budget 4000
set output_budget 4000
source constraints/flow_partition_ports.sdc
