proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {SLACK_LIBS SLACK_NETLIST SLACK_TOP SLACK_SPEF SLACK_SDC SLACK_MARGIN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SLACK_LIBS) $::env(SLACK_NETLIST) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# design
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
if {![link_design $::env(SLACK_TOP)]} {
  fail "$::env(SLACK_TOP) does not link"
}
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $cell]
  }
}
if {[llength $unbound]} {
  fail "[llength $unbound] instances have no Liberty cell, such as: [join [lrange $unbound 0 9] {, }]"
}
read_spef $::env(SLACK_SPEF)

# An always-enabled clock gate, whose enable is tied high, passes no rising
# edge in OpenSTA, which would leave its registers untimed. The enable is
# taken off the tie cell, so that the clock passes as through a root gate.
set released 0
foreach tie [get_cells -filter "ref_name =~ TIEHI*"] {
  foreach output [get_pins -of_objects $tie -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        disconnect_pin $net $pin
        incr released
      }
    }
  }
}

# constraints
set clock_tree_built 1
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# setup slack of every endpoint
set margin [expr {$::env(SLACK_MARGIN) * 1e-12 / [sta::unit_scale time]}]
set timed 0
set untimed {}
set with_margin 0
set worst ""
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend untimed [get_full_name $pin]
    continue
  }
  incr timed
  if {$slack >= $margin} {
    incr with_margin
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$timed == 0} {
  fail "no timed setup endpoint in $::env(SLACK_TOP)"
}

set scale [expr {[sta::unit_scale time] / 1e-12}]
puts "released gate enables: $released"
puts "endpoints: $timed setup endpoints timed at SS in [file rootname [file tail $::env(SLACK_SDC)]] mode,\
  [llength $untimed] untimed[expr {[llength $untimed] ? " such as [join [lrange [lsort $untimed] 0 3] {, }]" : ""}]"
puts [format "endpoints with at least %s ps: %d (%.1f%%)" $::env(SLACK_MARGIN) $with_margin [expr {100.0 * $with_margin / $timed}]]
puts [format "worst slack: %.1f ps at %s" [expr {$worst * $scale}] $worst_pin]
