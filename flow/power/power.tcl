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

# units and the clock network
# The flattened netlist keeps the RTL hierarchy in its instance names, so a
# leaf instance belongs to the unit that its name begins with. A cell that
# drives only clocks counts as clock network wherever it sits, as in the
# power report's clock group.
set power_cells {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  set unit "unnamed cells"
  if {[string first . $name] > 0} {
    set unit [lindex [split $name .] 0]
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set clocks [llength [lmap pin $outputs {expr {[sta::is_clock $pin] ? 1 : [continue]}}]]
  if {[llength $outputs] && $clocks == [llength $outputs]} {
    set unit "clock network"
  }
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set unit macros
  }
  lappend power_cells $inst $unit
}
set scene [sta::cmd_scene]

# Every instance of the layout reads its own pin activity in turn. Each file
# names every signal pin, so one leaves nothing of the one before it.
foreach scope $::env(POWER_SCOPES) {
  set name [lindex [split $scope /] end]
  read_saif -scope $scope $::env(POWER_ACTIVITY)/$name.saif
  report_activity_annotation > $::env(POWER_REPORTS)/$name.annotation
  report_power -digits 6 > $::env(POWER_REPORTS)/$name.power

  set units [dict create]
  foreach {inst unit} $power_cells {
    set power [sta::instance_power $inst $scene]
    if {[llength $power] != 4} {
      error "power of [get_full_name $inst] unread: $power"
    }
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0 0 0}
    }
    dict set units $unit [lmap sum [dict get $units $unit] value $power {expr {$sum + $value}}]
  }
  set file [open $::env(POWER_REPORTS)/$name.units w]
  puts $file "unit,internal (W),switching (W),leakage (W),total (W)"
  dict for {unit power} $units {
    puts $file [join [concat [list $unit] [lmap value $power {format %.6e $value}]] ,]
  }
  close $file
}
