upf_version 2.1
set_design_top carbon_lrc

# POWER DOMAINS
# The four flow partitions share the switched rail. The rest of the top,
# clamps, partition clock gates and SRAMs included, stays on the always-on rail.
create_power_domain PD_AON -include_scope
create_power_domain PD_FT -elements {u_part0 u_part1 u_part2 u_part3}

# SUPPLY PORTS AND NETS
create_supply_port VDD_AON
create_supply_port VDD_FT
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_FT
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_FT -ports VDD_FT
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_FT -function {power VDD_FT} -function {ground VSS}
associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_FT -handle PD_FT.primary

# SUPPLY STATES
# The board switches VDD_FT on request from pwr_req, so the design holds no
# power switch. Both rails are 0.7 V, so no signal needs a level shifter.
add_port_state VDD_AON -state {ON 0.70}
add_port_state VDD_FT -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst carbon_lrc_pst -supplies {VDD_AON VDD_FT VSS}
add_pst_state FT_ON -pst carbon_lrc_pst -state {ON ON GND}
add_pst_state FT_OFF -pst carbon_lrc_pst -state {ON OFF GND}

# ISOLATION
# Every partition output is isolated on the always-on side by the clamps that
# the RTL already holds: partition_clamp u_clamp0 to u_clamp3, one clamp_and
# (an AND gate kept through synthesis) per output bit. A clamp passes its bit
# while clamp_open from the power controller is high and forces 0 while it is
# low. No isolation cell is to be inserted, so the strategy names the existing
# clamps, bit by bit, against the partition port that each one isolates.
set partition_outputs {busy dl_credit el_valid}
for {set bit 0} {$bit < 62} {incr bit} {
  lappend partition_outputs "el_data\[$bit\]"
}

# The chain outputs, the last two clamp bits, open only in test mode.
set chain_outputs {{scan_out[0]} {scan_out[1]}}

set clamps {}
set chain_clamps {}
for {set part 0} {$part < 4} {incr part} {
  set bit 0
  foreach port $partition_outputs {
    lappend clamps [list "u_clamp$part/gen_bit\[$bit\]/u_and" "u_part$part/$port"]
    incr bit
  }
  foreach port $chain_outputs {
    lappend chain_clamps [list "u_clamp$part/gen_bit\[$bit\]/u_and" "u_part$part/$port"]
    incr bit
  }
}

set_isolation iso_partition_outputs -domain PD_FT \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_AON \
  -isolation_signal u_power/clamp_open \
  -isolation_sense low \
  -location parent \
  -instance $clamps

set_isolation iso_partition_chains -domain PD_FT \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_AON \
  -isolation_signal scan_mode \
  -isolation_sense low \
  -location parent \
  -instance $chain_clamps
