read_db $::env(FLOW_DIR)/12_eco.odb

# PHYSICAL CELLS
# Fillers, decaps and taps have no function and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  error "no filler or tap cell in the libraries of [$::env(FLOW_DIR)/12_eco.odb]"
}

# NETLISTS
write_verilog -remove_cells $physical $::env(NETLIST_OUT).v
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)_pg.v
puts "netlists of [[ord::get_db_block] getName]: $::env(NETLIST_OUT).v without [llength $physical]\
  physical cell types, $::env(NETLIST_OUT)_pg.v with them and the supply pins"
