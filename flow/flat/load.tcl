proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc net_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# inputs
# With FLAT_TILE_MODEL set to a Liberty view, every tile is that timing
# model instead of its routed netlist and parasitics, as at sign-off.
set tile_model [expr {[info exists ::env(FLAT_TILE_MODEL)] ? [string trim $::env(FLAT_TILE_MODEL)] : ""}]
set names {FLAT_CORNER FLAT_CELL_LIBS FLAT_MACRO_LIBS FLAT_TOP FLAT_TILE FLAT_TOP_DATABASE FLAT_TOP_NETLIST
           FLAT_TOP_SPEF FLAT_SDC FLAT_REPORTS}
if {$tile_model eq ""} {
  lappend names FLAT_TILE_DATABASE FLAT_TILE_NETLIST FLAT_TILE_SPEF
}
foreach name $names {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set cell_libs $::env(FLAT_CELL_LIBS)
set macro_libs $::env(FLAT_MACRO_LIBS)
set top_design $::env(FLAT_TOP)
set tile_design $::env(FLAT_TILE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set databases [list $::env(FLAT_TOP_DATABASE) [list $top_netlist $top_spef]]
if {$tile_model eq ""} {
  set tile_netlist $::env(FLAT_TILE_NETLIST)
  set tile_spef $::env(FLAT_TILE_SPEF)
  set tile_files [list $::env(FLAT_TILE_DATABASE) $tile_netlist $tile_spef]
  lappend databases $::env(FLAT_TILE_DATABASE) [list $tile_netlist $tile_spef]
} else {
  set tile_files [list $tile_model]
}

foreach file [concat $cell_libs $macro_libs $::env(FLAT_TOP_DATABASE) $top_netlist $top_spef $tile_files $sdc] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# The netlists and parasitics are written with the routed database, so an
# older file belongs to an earlier layout.
foreach {database written} $databases {
  foreach file $written {
    if {[file mtime $file] < [file mtime $database]} {
      fail "$file is older than $database"
    }
  }
}

# Another run can rewrite a level's results while this one reads them. The
# SDC sources its neighbours, which are watched with it.
set input_files [concat $cell_libs $macro_libs $::env(FLAT_TOP_DATABASE) $top_netlist $top_spef $tile_files \
              [lsort [glob -nocomplain -directory [file dirname $sdc] *.sdc]]]
set input_times [lmap file $input_files {file mtime $file}]
proc inputs_unchanged {} {
  foreach file $::input_files time $::input_times {
    if {![file exists $file] || [file mtime $file] != $time} {
      fail "$file changed during the run"
    }
  }
}

# libraries and netlists
step "netlists"
foreach lib [concat $cell_libs $macro_libs $tile_model] {
  read_liberty $lib
}
if {$tile_model eq ""} {
  read_verilog $tile_netlist
}
read_verilog $top_netlist
if {![link_design $top_design]} {
  fail "$top_design does not link"
}

set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $cell]
  }
}
if {[llength $unbound]} {
  fail "[llength $unbound] instances have neither a Liberty cell nor a netlist, such as: [join [lrange $unbound 0 9] {, }]"
}

set tiles [get_cells -quiet -filter "ref_name == $tile_design" *]
if {![llength $tiles]} {
  fail "$top_design holds no instance of $tile_design"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

# parasitics, the top first and then each copy of the tile
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::tile_model ne ""} return
  foreach tile $::tile_names {
    read_spef -path $tile $::tile_spef
  }
}
step "parasitics"
read_parasitics

# Drivers without a load (unused carry outputs, spare ties) have no net in
# the SPEF and are left out. Every driver with a load must be annotated.
set text [capture report_parasitic_annotation -report_unannotated]
set section ""
array set found {full {} partial {}}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count(full)]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq ""} {
    fail "unparsed line in the annotation report: $line"
  } else {
    lappend found($section) [string trim $line]
  }
}
foreach section {full partial} {
  if {![info exists count($section)] || $count($section) != [llength $found($section)]} {
    fail "annotation report unparsed: no count of $section drivers, or a count that differs from its list"
  }
}
set loaded_unannotated {}
set dangling 0
foreach name $found(full) {
  set pin [find_pin $name]
  if {![llength $pin]} {
    fail "annotation report names $name, which is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    foreach other [net_pins $net] {
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend loaded_unannotated $name
  } else {
    incr dangling
  }
}
set annotation "$dangling unannotated drivers without a load, [llength $loaded_unannotated] with loads, [llength $found(partial)] partly annotated"
puts "annotation: $annotation"
if {[llength $loaded_unannotated] || [llength $found(partial)]} {
  set listed [lrange [concat $loaded_unannotated $found(partial)] 0 19]
  fail "nets without parasitics ($annotation), such as: [join $listed {, }]"
}

# A clock gate whose enable is tied high passes no rising edge in OpenSTA,
# because the enabled arc of the cell is defined for the falling edge only.
# The always-on gates of the top and the tiles are such gates, and the face
# input registers sit behind them. Their enable is taken off the tie cell,
# so that the clock is timed through them like through the root gates. Their
# gating checks are dropped with it, as a tied enable never switches.
set released {}
foreach tie [get_cells -hierarchical -filter "ref_name =~ TIEHI*"] {
  foreach output [get_pins -of_objects $tie -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} continue
    foreach pin [net_pins $net] {
      if {[$pin is_leaf] && [$pin is_load] && [get_property [$pin instance] is_clock_gate]} {
        lappend released [list $net $pin]
      }
    }
  }
}
foreach entry $released {
  disconnect_pin {*}$entry
}
set released [lmap entry $released {get_full_name [lindex $entry 1]}]
puts "released gate enables: [llength $released]"

# constraints
step "constraints"
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The SDC ends the scan_in setup exception on the tiles' scan_in pins, which
# are endpoints only while the tiles are macros. Flat they are hierarchical
# pins, so the same exception is taken through them. Flat timing runs in
# func mode only, where the exception holds.
if {$tile_model eq ""} {
  set tile_scan_inputs [get_pins -quiet u_tile_*/scan_in*]
  if {[llength $tile_scan_inputs] == 0} {
    fail "no tile scan_in pins for the scan_in exception"
  }
  set_false_path -setup -through $tile_scan_inputs
}

# The SDC's set_load on the ports is timed only once the SPEF is read again.
inputs_unchanged
step "parasitics again"
read_parasitics
