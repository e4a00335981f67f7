source [file join [file dirname [info script]] load.tcl]

foreach name {CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT CLOCK_TOP_INSERTION_LIMIT CLOCK_TILE_INSERTION_LIMIT
              CLOCK_TILE_SKEW_LIMIT CLOCK_PIN_SKEW_LIMIT CLOCK_TOP_SKEW_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    fail "$name is not set to a number"
  }
}
if {![info exists ::env(CLOCK_NAME)]} {
  fail "CLOCK_NAME is not set"
}
set clock [get_clocks -quiet $::env(CLOCK_NAME)]
if {![llength $clock]} {
  fail "$sdc creates no clock $::env(CLOCK_NAME)"
}
set clock_name [get_name $clock]

set summary [open [file join $reports clock_tree_$corner.rpt] w]
set failures {}

proc note {line} {
  puts $line
  puts $::summary $line
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Reading an arrival before the first full update crashes OpenSTA.
step "clock tree"
worst_slack -max

# register clock pins
# The latency of a register is taken midway between its early and late
# arrival, which removes the 5% derates of the SDC. Clock gates are no
# registers here. Arrivals count from the clock edge that opens the
# register, which for the lockup latches is the falling one, half a period in.
# A spare flop is clocked through its group's clock gate, whose enable is
# tied low until an ECO uses it, so it has no arrival. It is left out of the
# figures, and the spare gate's clock pin stands for it among the sinks.
proc spare_flop {pin} {
  set name [get_full_name $pin]
  if {![string match *spare_full_*_flop_*/CLK $name]} {
    return 0
  }
  set group [regsub {_flop_[0-9]+/CLK$} $name _icg]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[get_full_name $driver] eq "$group/GCLK"} {
      return 1
    }
  }
  return 0
}

set held [dict create]
array set latency {}
array set edge_time {}
set late_max 0
set arrivals [open [file join $reports clock_arrivals_$corner.txt] w]
foreach edge {rise fall} {
  set edge_time($edge) [sta::time_sta_ui [[lindex $clock 0] time $edge]]
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_clock_gate]} continue
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {(![finite $late] || ![finite $early]) && [spare_flop $pin]} {
      dict set held $name 1
      continue
    }
    if {![finite $late] || ![finite $early]} {
      fail "$clock_name reaches $name with no $edge arrival"
    }
    set late [expr {$late - $edge_time($edge)}]
    set early [expr {$early - $edge_time($edge)}]
    set group top
    if {[get_property $instance is_memory]} {
      set group memory
    }
    foreach tile $tile_names {
      if {[string first $tile/ $name] == 0} {
        set group $tile
      }
    }
    set value [expr {($late + $early) / 2.0}]
    lappend latency($group) $value
    set late_max [expr {max($late_max, $late)}]
    puts $arrivals [format "%-10s %8.1f %8.1f %8.1f  %s" $group $value $early $late $name]
  }
}
foreach pin [get_pins -quiet -hierarchical *spare_full_*_icg/CLK] {
  if {[lsearch -exact [lmap known [get_property $pin clocks] {get_name $known}] $clock_name] < 0} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} continue
  set late [expr {$late - $edge_time(rise)}]
  set value [expr {($late + [get_property $pin arrival_min_rise] - $edge_time(rise)) / 2.0}]
  lappend latency(spare) $value
  set late_max [expr {max($late_max, $late)}]
  puts $arrivals [format "%-10s %8.1f %8.1f %8.1f  %s" spare $value [expr {$early - $edge_time(rise)}] $late [get_full_name $pin]]
}
close $arrivals
if {[dict size $held] && ![info exists latency(spare)]} {
  fail "[dict size $held] spare flops left out, but no spare clock gate has an arrival"
}
if {![array size latency]} {
  fail "$clock_name reaches no register"
}
if {![info exists latency(top)]} {
  fail "$clock_name reaches no register of $top_design outside the tiles"
}

# Every SRAM must be among the measured clock pins, and every register must
# have a clock, or the figures would leave part of the tree out.
set memories [get_cells -quiet -hierarchical -filter "is_memory == 1"]
set memory_pins [expr {[info exists latency(memory)] ? [llength $latency(memory)] : 0}]
if {$memory_pins != [llength $memories]} {
  fail "$memory_pins SRAM clock pins measured for [llength $memories] SRAMs"
}
set clocked {}
foreach known [all_clocks] {
  foreach pin [all_registers -clock $known -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]] && ![spare_flop $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock, such as: [join [lrange $unclocked 0 9] {, }]"
}

# tile clock pins
# The pin of a tile is timed at the first cells behind its clk pin, the
# tile's clock buffer or root gates, which sit at the pin.
array set pin_latency {}
foreach tile $tile_names {
  foreach input [get_pins $tile/clk] {
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} continue
    foreach pin [net_pins $net] {
      if {[$pin is_leaf] && [$pin is_load] && [string first $tile/ [get_full_name $pin]] == 0} {
        set value [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $edge_time(rise)}]
        if {![info exists pin_latency($tile)] || $value < $pin_latency($tile)} {
          set pin_latency($tile) $value
          set pin_name($tile) [get_full_name $input]
        }
      }
    }
  }
  if {![info exists pin_latency($tile)]} {
    fail "$clock_name reaches no clock pin of $tile"
  }
  if {![info exists latency($tile)]} {
    fail "$clock_name reaches no register in $tile"
  }
}

# figures
set everything {}
set tile_registers {}
set top_registers {}
foreach group [array names latency] {
  lappend everything {*}$latency($group)
  if {$group eq "spare"} continue
  if {$group in $tile_names} {
    lappend tile_registers {*}$latency($group)
  } else {
    lappend top_registers {*}$latency($group)
  }
}
set tile_mean [mean $tile_registers]
set insertion [tcl::mathfunc::max {*}$everything]
set skew [spread $everything]
set pins [lmap tile $tile_names {set pin_latency($tile)}]
set top_insertion [tcl::mathfunc::max {*}$pins]
set pin_skew [spread $pins]
set tile_insertion 0
set tile_skew 0
foreach tile $tile_names {
  set tile_insertion [expr {max($tile_insertion, [tcl::mathfunc::max {*}$latency($tile)] - $pin_latency($tile))}]
  set tile_skew [expr {max($tile_skew, [spread $latency($tile)])}]
}
set top_skew [tcl::mathfunc::max {*}[lmap value $top_registers {expr {abs($value - $tile_mean)}}]]

note "Clock tree of $clock_name across $top_design and [llength $tile_names] copies of $tile_design at $corner, [file tail $sdc]"
note "[llength $everything] registers and spare clock gates, latency midway between early and late arrival; every one in clock_arrivals_$corner.txt"
note "[dict size $held] spare flops behind their groups' closed clock gates left out"
note ""
note [format "%-12s %9s %10s %10s %10s %10s" group registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach group [concat top memory spare $tile_names] {
  if {![info exists latency($group)]} continue
  set values $latency($group)
  note [format "%-12s %9d %10.1f %10.1f %10.1f %10.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
          [mean $values] [tcl::mathfunc::max {*}$values] [spread $values]]
}
note ""
note [format "%-12s %-22s %14s %18s %18s" tile "clock pin" "port to pin" "pin to registers" "mean at registers"]
foreach tile $tile_names {
  set values $latency($tile)
  note [format "%-12s %-22s %14.1f %8.1f to %6.1f %18.1f" $tile $pin_name($tile) $pin_latency($tile) \
          [expr {[tcl::mathfunc::min {*}$values] - $pin_latency($tile)}] \
          [expr {[tcl::mathfunc::max {*}$values] - $pin_latency($tile)}] [mean $values]]
}
note ""
note [format "%-52s %10s %10s %s" figure "ps" "limit" ""]
foreach {figure value limit} [list \
    "insertion, port to any register" $insertion $::env(CLOCK_INSERTION_LIMIT) \
    "skew over all registers" $skew $::env(CLOCK_SKEW_LIMIT) \
    "insertion, port to a tile pin" $top_insertion $::env(CLOCK_TOP_INSERTION_LIMIT) \
    "insertion, tile pin to a tile register" $tile_insertion $::env(CLOCK_TILE_INSERTION_LIMIT) \
    "skew inside a tile" $tile_skew $::env(CLOCK_TILE_SKEW_LIMIT) \
    "skew between tile pins" $pin_skew $::env(CLOCK_PIN_SKEW_LIMIT) \
    "top registers from the mean of the tiles' registers" $top_skew $::env(CLOCK_TOP_SKEW_LIMIT)] {
  set verdict ok
  if {$value > $limit} {
    set verdict MISS
    lappend failures "$figure: [format %.1f $value] ps, limit $limit ps"
  }
  note [format "%-52s %10.1f %10s %s" $figure $value $limit $verdict]
}
note [format "%-52s %10.1f" "insertion with the late derate, for reference" $late_max]

inputs_unchanged

note ""
if {[llength $failures]} {
  note "RESULT: FAIL"
  foreach failure $failures {
    note "  $failure"
  }
  close $summary
  exit 1
}
note "RESULT: PASS"
close $summary
