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

# RESET TO READY
# desc_ready, evt_valid and apb_pready are each their register AND the
# synchronized reset, which rst_n or presetn clears at once through the
# synchronizer's clear arc, and each must fall in the cycle the reset is
# asserted: from the pin within one period of its clock less the port's
# budget. The timer follows clear arcs only where the layout stages ask it
# to, and only there is this path timed. The reset inputs then count from
# the pin itself rather than from the registers' mean clock arrival.
if {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {desc_ready evt_valid}]
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
}
