# DESIGN
set design carbon_lrc
set modes {
  func constraints/carbon_lrc_func.sdc
  func_off constraints/carbon_lrc_func_off.sdc
  shift constraints/carbon_lrc_shift.sdc
}
set main_mode func

# CHECKS
# The timer notes that constants reach pins of the partitions' timing models
# (STA-3793), whose inside the partition's own run times in each mode.
set accepted_notes {STA-3793}
# With VDD_FT off, case analysis shuts the partition clock gates and, through
# the clamps, the event queue gates, so those registers stop on purpose.
set stopped_clock_modes {func_off}

# FLOORPLAN
# Place of each partition in the 2x2 array
set partition_master flow_partition
set partition_places {
  u_part0 north_west
  u_part1 south_west
  u_part2 north_east
  u_part3 south_east
}
set partition_clock clk
set clamp_pattern u_clamp*
set site asap7sc7p5t
set row_height 0.27
set side_margin 6.0          ;# least, east and west of the partitions
set end_margin 5.0           ;# least, north and south of the partitions
set channel_width 12.0       ;# most, between the west and east columns
set spine_height 50.0        ;# least
set core_inset 1.08
set grid_step 2.16           ;# common multiple of the row height and the M4 and M5 pitches
set column_step 0.432        ;# common multiple of the site width and the M5 pitch
set macro_halo 1.08
set macro_gap 8.64           ;# pin channel between facing macros
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# PINS
set pin_layers_horizontal M4
set pin_layers_vertical M5
set south_pin_field 64.8     ;# width of the south edge given to pins, centred on clk

# POWER GRID
set aon_net VDD_AON
set switched_net VDD_FT
set ground_net VSS
set rail_width 0.018
set strap_m5 {0.12 5.4}      ;# width pitch, standard-cell area only
set sram_m5_pitch 1.08       ;# over the SRAMs
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
set partition_m7_pitch 5.4   ;# over the partitions, which only crossing signals share
set strap_m8 {2.0 7.143}     ;# the layer's widest strap, seven slots per bump pitch
set strap_m9 {2.0 7.143}
set strap_pair_gap 1.0       ;# the spacing of wide straps, 2.14 between pairs
set strap_margin {0.5 1.0}   ;# width gap, one pair along each core edge
set bump_pitch 50.0
set bump_size 16.0

# SCAN
# Chains 0 to 7 are the partitions' own and pass straight through the top.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip {*sync*}
set scan_enable scan_en
set scan_chains {
  {clk VDD_AON scan_in[8] scan_out[8]}
  {clk VDD_AON scan_in[9] scan_out[9]}
  {clk VDD_AON scan_in[10] scan_out[10]}
  {pclk VDD_AON scan_in[11] scan_out[11]}
}
set scan_strip 8.0
set scan_in_inverter INVx2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set routing_layers M2-M7
set place_density 0.60
set timing_driven 1

# CLOCK TREE
set clock_wire_layer M5
# Clock nets keep off M2 and M3, whose resistance is two to three times M5's.
set clock_routing_layers M4-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60        ;# ps at the slow corner, 10 under the constraints' limit for the routed wires
set sram_masters {fakeram_256x64 fakeregfile_64x64}
# The registers' tree is delayed behind the partitions' gates by LVT buffers,
# whose delay follows the partitions' LVT trees from corner to corner. With
# RVT the balance made at SS left the top's registers late at FF, and flat
# timing read 7.5 ps less hold at the descriptor inputs.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 16

# REPAIR
set setup_margin 10
set hold_margin 6            ;# ps that flat timing across the hierarchy may take
set slew_margin 10           ;# percent, for the via resistance that the flow's extraction leaves out
set port_buffer BUFx2_ASAP7_75t_R

# The top's own reading of the modes after the tree
source flow/top/modes.tcl

# FINISH
# Fillers are given in every threshold, since each must match the implant of
# its neighbours.
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
