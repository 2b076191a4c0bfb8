# DESIGN
set design flow_partition
set modes {
  func constraints/flow_partition_func.sdc
  func_off constraints/flow_partition_func_off.sdc
  shift constraints/flow_partition_shift.sdc
}
set main_mode func

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.52
set utilization_tolerance 0.02
set core_width 152.28
set core_height 129.6
set core_margin {2.16 1.08 0.864 0.864}  ;# bottom top left right
set macro_halo 1.0
set pin_channel 15.0
set macro_gap 2.0
set macro_order {
  u_score0_lo.u_macro u_score1_lo.u_macro
  u_entry0.u_macro u_entry1.u_macro
  u_score0_hi.u_macro u_score1_hi.u_macro
}
set pin_side south
set pin_layer M5
set supply_pin_layer M6
set top_layer M6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {0.12 2.7}    ;# width pitch
set strap_m6 {0.288 5.4}

# SCAN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip {*sync*}
set scan_enable scan_en
set scan_chains {
  {clk VDD scan_in[0] scan_out[0]}
  {clk VDD scan_in[1] scan_out[1]}
}
set scan_strip 8.0
set scan_in_inverter INVx2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
# Layout keeps to the cells that synthesis may use, but for the scan flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*}
set routing_layers M2-M6
set place_density 0.62
set timing_driven 1

# CLOCK TREE
set clock_wire_layer M5
# Clock nets keep off M2 and M3, whose resistance is two to three times M5's.
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60     ;# ps at the slow corner, 10 under the constraints' limit for the routed wires
set sram_clock_pin clk

# REPAIR
set setup_margin 10
set hold_margin 6         ;# ps that flat timing across the hierarchy may take

# FINISH
# Fillers are given in every threshold, since each must match the implant of
# its neighbours.
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
