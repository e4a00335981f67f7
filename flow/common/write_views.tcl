# one corner a session, since with several loaded every view takes the slow
# corner's clock-to-output
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(SET_RC_TCL)

# A routed tile is timed on its own parasitics with the clock tree propagated,
# so the port budgets count from the tree's mean arrival as at sign-off. The
# parasitics come after the constraints, whose loads they would otherwise miss.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -cell_name $::env(DESIGN_NAME) -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
