foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# constraints, then the routed parasitics
set ::clock_tree_built 0
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Every instance of the layout reads its own pin activity in turn. Each file
# names every signal pin, so one leaves nothing of the one before it.
foreach scope $::env(POWER_SCOPES) {
  set name [lindex [split $scope /] end]
  read_saif -scope $scope $::env(POWER_ACTIVITY)/$name.saif
  report_activity_annotation > $::env(POWER_REPORTS)/$name.annotation
  report_power -digits 6 > $::env(POWER_REPORTS)/$name.power
}
