source flow/common/checkpoint.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 3_power_grid

# SCAN FLOPS
# Every flop with a scan twin of the same drive and threshold is rebuilt as
# that twin under its own name, so that the netlist keeps the register names
# of synthesis. Synchronizers stay plain and off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet [get_full_name [get_nets -of_objects [get_ports $scan_enable]]]]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind threshold]} {
    continue
  }
  if {![dict exists $scan_twins $kind]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $scan_skip {
    set synchronizer [expr {$synchronizer || [string match $pattern $name]}]
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $kind]$threshold]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $scan_twins $kind]$threshold for $name ($master)"
  }
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped, [llength $kept] kept plain"
foreach name $kept {
  puts "  kept plain: $name"
}

save_checkpoint 4_scan_swap
