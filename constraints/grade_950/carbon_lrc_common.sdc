source constraints/carbon_lrc_common.sdc

# ASYNCHRONOUS PORTS
# The common constraints bound these ports by one clk period of the 850 MHz
# grade. Each bound below has the same start or end as one of those and
# replaces it, so they hold one period of this grade instead. The bound on
# rst_n also times its assertion into desc_ready within one clk period.
set async_bound $grade_period
set_max_delay $async_bound -ignore_clock_latency -from [get_ports pwr_good]
set_max_delay $async_bound -ignore_clock_latency -to [get_ports pwr_req]
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $async_bound -ignore_clock_latency -from [get_ports presetn]
