# CLOCK
create_clock -name clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The clock-path limit is set for the slow corner, as derived in the
# specification's clocking section.
set_max_transition 70 -clock_path [get_clocks clk]

# MODE
# Reset phase of power-up: the rail is good and the clock runs while the power
# controller holds the partition in reset.
set_case_analysis 0 [get_ports rst_n]
# Scan shift is off in this phase: scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# PORTS
set input_budget 350
set output_budget 470
source constraints/flow_partition_ports.sdc
