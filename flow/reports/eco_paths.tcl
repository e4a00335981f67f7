proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {PATHS_LIBS PATHS_NETLIST PATHS_TOP PATHS_SPEF PATHS_SDC PATHS_ENDPOINTS PATHS_CHECK PATHS_LABEL} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(PATHS_LIBS) $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# design
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
if {![link_design $::env(PATHS_TOP)]} {
  fail "$::env(PATHS_TOP) does not link"
}
read_spef $::env(PATHS_SPEF)

# An always-enabled clock gate, whose enable is tied high, passes no rising
# edge in OpenSTA. Its enable is taken off the tie cell, as sign-off times it.
foreach tie [get_cells -filter "ref_name =~ TIEHI*"] {
  foreach output [get_pins -of_objects $tie -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
        disconnect_pin $net $pin
      }
    }
  }
}

# constraints
set clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# the worst path into each endpoint
set scale [expr {[sta::unit_scale time] / 1e-12}]
set delay [expr {$::env(PATHS_CHECK) eq "setup" ? "max" : "min"}]
foreach pattern [split [string trim $::env(PATHS_ENDPOINTS)]] {
  set pins [get_pins -quiet -hierarchical $pattern]
  if {[llength $pins] != 1} {
    fail "$pattern matches [llength $pins] pins"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no $::env(PATHS_CHECK) path to [get_full_name $pins]"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail "[get_full_name $pins] is not timed for $::env(PATHS_CHECK)"
  }
  set start [get_full_name [get_property $path startpoint]]
  puts [format "PATH\t%s\t%s\t%.1f\t%s" $::env(PATHS_LABEL) [get_full_name $pins] [expr {$slack * $scale}] $start]
}
