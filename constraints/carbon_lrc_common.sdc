# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The clock-path limit is set for the slow corner, as derived in the
# specification's clocking section.
set_max_transition 70 -clock_path [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the standard derate.
# The partition has views at every corner and keeps the standard one, which
# also holds inside it when the levels are timed flat.
set typical_only [get_cells -filter "ref_name =~ fake*" *]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# CLK AND PCLK CROSSINGS
# The two clocks are asynchronous. Commands, status and counter reads cross
# by a four-phase request and acknowledge through sync_2ff, and the data
# that goes with them is held from before the request toggles until after
# the acknowledge returns. A bound of one period of the faster clock keeps
# every held bit settled before its synchronized request can be seen.
set crossing_bound [expr {min($clk_period, $pclk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, and the handshake keeps
# the data stable across the capture
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# The chip leaves each interface these shares outside the block, and every
# port 4 ns in scan shift at 100 MHz
if {$mode eq "shift"} {
  set desc_budget 4000
  set evt_budget 4000
} else {
  set desc_budget 470
  set evt_budget 590
}
set apb_budget 4000

# Descriptor input, west
set desc_inputs [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max $desc_budget $desc_inputs
set_input_delay {*}$clk_outside -min 0 $desc_inputs
set_output_delay {*}$clk_outside -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports desc_ready]

# Event output, east
set evt_outputs [get_ports evt_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max $evt_budget [get_ports evt_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports evt_ready]
set_output_delay {*}$clk_outside -max $evt_budget $evt_outputs
set_output_delay {*}$clk_outside -min 0 $evt_outputs

# APB register port, south, on pclk
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Test ports, south. Chains 0 to 7 are the partitions' own and chains 8 to
# 10 the top's, all shifting on clk; chain 11 shifts on pclk.
proc chain_ports {name chains} {
  get_ports [lmap chain $chains { string cat $name "\[$chain\]" }]
}
set clk_chains {0 1 2 3 4 5 6 7 8 9 10}
set pclk_chains {11}

if {$mode eq "shift"} {
  set_input_delay {*}$clk_outside -max 4000 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$clk_outside -max 4000 [chain_ports scan_in $clk_chains]
  set_input_delay {*}$clk_outside -min 0 [chain_ports scan_in $clk_chains]
  set_output_delay {*}$clk_outside -max 4000 [chain_ports scan_out $clk_chains]
  set_output_delay {*}$clk_outside -min 0 [chain_ports scan_out $clk_chains]
  set_input_delay {*}$pclk_outside -max 4000 [chain_ports scan_in $pclk_chains]
  set_input_delay {*}$pclk_outside -min 0 [chain_ports scan_in $pclk_chains]
  set_output_delay {*}$pclk_outside -max 4000 [chain_ports scan_out $pclk_chains]
  set_output_delay {*}$pclk_outside -min 0 [chain_ports scan_out $pclk_chains]
} else {
  # Outside test mode the partitions' chain outputs are clamped to 0
  set clk_chains {8 9 10}
  # The top's own chain outputs keep 40% of the period outside, as the other
  # ports do, since their paths exist only once the chains are stitched.
  set_output_delay {*}$clk_outside -max 470 [chain_ports scan_out $clk_chains]
  set_output_delay {*}$clk_outside -min 0 [chain_ports scan_out $clk_chains]
  set_output_delay {*}$pclk_outside -max 4000 [chain_ports scan_out $pclk_chains]
  set_output_delay {*}$pclk_outside -min 0 [chain_ports scan_out $pclk_chains]
}

# ASYNCHRONOUS PORTS
# The delays below only anchor these ports in time. Each one is bounded by
# the set_max_delay that follows it, which replaces the clocked setup check,
# and has no hold check.
set async_bound 1176
set_input_delay {*}$clk_outside 0 [get_ports {pwr_good rst_n}]
set_output_delay {*}$clk_outside 0 [get_ports pwr_req]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# pwr_good comes from the regulator, on neither clock, into a two-register
# synchronizer. The bound keeps its wire within one clk period at 850 MHz.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]

# pwr_req goes to the regulator, which samples it on no clock of ours
set_max_delay $async_bound -ignore_clock_latency -to [get_ports pwr_req]
set_false_path -hold -to [get_ports pwr_req]

# rst_n is asserted asynchronously and released through reset_sync. The
# bound lets the assertion reach desc_ready and the synchronizer within one
# clk period.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and released through reset_sync on pclk
set_max_delay $async_bound -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
