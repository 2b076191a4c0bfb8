# PORT BUDGETS AFTER THE TREE
# The budget helper of the constraints averages the registers' clock arrivals
# over every scene of the session. With VDD_FT off, case analysis stops the
# partitions' and event queues' registers, whose arrivals then come only from
# the other modes' scenes, and one of them can become the reference of every
# port. While a mode's constraints are read, the helper sees that mode's
# scenes alone, as in a sign-off session of one mode.
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  rename ::sta::scenes ::sta::all_scenes
  foreach {mode sdc} $::modes {
    set_mode $mode
    proc ::sta::scenes {} [list apply {{mode} {
      lmap scene [::sta::all_scenes] {
        expr {[$scene name] in [list $mode ${mode}_fast] ? $scene : [continue]}
      }
    }} $mode]
    read_constraints $sdc
    set_propagated_clock [all_clocks]
  }
  rename ::sta::scenes {}
  rename ::sta::all_scenes ::sta::scenes
  set_mode $::main_mode
  set_scene $::main_mode
}
