# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Each input also carries the top's wire to its pin, which the driver must
# charge: 57 um routed on average into a partition in the top's layout, or
# 10 fF at the kit's 0.17 fF/um. Half of it is set here, since most inputs
# are descriptor nets that share their wire among the four partitions.
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor link from the broadcast register in the spine
set_input_delay {*}$outside -max $input_budget [get_ports {dl_valid dl_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {dl_valid dl_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports dl_credit]
set_output_delay {*}$outside -min 0 [get_ports dl_credit]

# Event link to the event queue in the spine
set_output_delay {*}$outside -max $output_budget [get_ports {el_valid el_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {el_valid el_data[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports el_credit]
set_input_delay {*}$outside -min 0 [get_ports el_credit]

# Power controller
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n clear_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n clear_start}]
set_output_delay {*}$outside -max $output_budget [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# Scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
