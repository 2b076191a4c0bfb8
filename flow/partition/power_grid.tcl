source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 2_floorplan

# SUPPLIES
# The partition's own VDD becomes the switched rail VDD_FT at the top.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails on M1 and M2 follow the rows, M5 straps cross them and M6 straps,
# which are the partition's supply pins, run along the rows for the top's M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width pitch
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
lassign $strap_m6 width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# The SRAM supply pins are M4 bars across the macro; the core's M5 straps run
# over them and take vias down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_checkpoint 3_power_grid
