# One fault, named by CHECK_FAULT, planted in the scan-swapped partition; the
# checks of global placement must stop on it.
source flow/common/checkpoint.tcl
source flow/common/checks.tcl
source $::env(FLOW_SETTINGS)
load_checkpoint 4_scan_swap
set block [ord::get_db_block]

switch $::env(CHECK_FAULT) {
  unmatched {
    lappend modes unmatched tests/cases/flow_partition_unmatched.sdc
    read_modes
  }
  unconstrained {
    set modes {func tests/cases/flow_partition_unconstrained.sdc}
    read_modes
    check_constrained {*/SI}
  }
  overlap {
    set first [$block findInst u_entry0.u_macro]
    set second [$block findInst u_entry1.u_macro]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
    check_macros
  }
  supply {
    set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }] 100]
    [$cell findITerm VSS] disconnect
    check_supplies
  }
}
puts "no check stopped on the fault"
