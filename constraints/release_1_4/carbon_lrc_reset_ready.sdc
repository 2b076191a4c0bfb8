# RESET TO READY
# desc_ready and evt_valid are each their register AND the synchronized reset
# of clk, and apb_pready its register AND that of pclk. rst_n or presetn clears
# the synchronizer at once through its clear arc, and each port must fall in
# the cycle the reset is asserted: from the pin within one period of its
# clock less the port's budget outside the block. The timer follows clear
# arcs only where the layout stages ask it to, and only there is this path
# timed. The reset inputs then count from the pin itself rather than from the
# registers' mean clock arrival.
if {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {desc_ready evt_valid}]
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
}
