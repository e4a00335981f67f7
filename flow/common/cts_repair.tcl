# level's own step on the built tree
if {[info exists ::env(POST_TREE_TCL)]} {
  foreach script $::env(POST_TREE_TCL) {
    source $script
  }
}

# port budgets behind the tree
# Port delays count from the mean clock arrival once the tree is built, so the
# constraints are read again before any repair looks at the port paths.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

report_clock_skew -digits 1

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
