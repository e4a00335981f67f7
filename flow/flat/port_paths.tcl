source [file join [file dirname [info script]] load.tcl]

set view [expr {$tile_model eq "" ? "flat" : "model"}]

# Reading a slack before the first full update crashes OpenSTA.
step "port paths"
worst_slack -max
worst_slack -min

# With clock reconvergence pessimism removal on, the timer's pin slacks can
# carry the credit of another launch: on release 1.4's top at SS the pins
# from u_tile_3's res_data[24] flop to its slice register read 285.6 ps,
# while every path through them has 242.95 ps with its own credit of
# 12.5 ps. With the credit off, pin slack and path slack agree there
# (230.5 ps). Both views are read without it, so the comparison counts the
# same clock paths on each side.
set ::sta_crpr_enabled 0

proc slack_text {value} {
  if {$value eq "INF" || ![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  format %.2f $value
}

# A model pin is a leaf pin and carries the slack of every path through it.
# A flat tile pin is hierarchical and has none, so its paths are read at the
# first leaf pins beyond it: the loads inside the tile for an input, the
# loads outside it for an output.
proc pin_ends {tile pin} {
  if {[$pin is_leaf]} {
    return [list $pin]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return {}
  }
  set inside [expr {[get_property $pin direction] eq "input"}]
  set ends {}
  foreach other [net_pins $net] {
    if {![$other is_leaf] || ![$other is_load]} continue
    set within [expr {[string first $tile/ [get_full_name $other]] == 0}]
    if {$within == $inside} {
      lappend ends $other
    }
  }
  return $ends
}

set table [open [file join $reports port_paths_${view}_$corner.txt] w]
puts $table "port paths of $tile_design in $top_design, $view view, $corner"
puts $table "tile: [expr {$view eq "model" ? $tile_model : "$tile_netlist $tile_spef"}]"
puts $table [format "%-34s %-6s %10s %10s  %s  %s" pin dir setup hold "worst setup at" "worst hold at"]
set pin_count 0
set timed_count 0
foreach tile $tile_names {
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[lindex [split $name /] end] eq "clk"} continue
    set best(max) INF
    set best(min) INF
    set at(max) -
    set at(min) -
    foreach end [pin_ends $tile $pin] {
      foreach side {max min} {
        set slack [slack_text [get_property $end slack_$side]]
        if {$slack ne "INF" && ($best($side) eq "INF" || $slack < $best($side))} {
          set best($side) $slack
          set at($side) [get_full_name $end]
        }
      }
    }
    puts $table [format "%-34s %-6s %10s %10s  %s  %s" $name $direction $best(max) $best(min) $at(max) $at(min)]
    incr pin_count
    if {$best(max) ne "INF" || $best(min) ne "INF"} {
      incr timed_count
    }
  }
}
puts $table "END $pin_count pins, $timed_count timed"
close $table
puts "port paths: $pin_count tile pins, $timed_count timed, in port_paths_${view}_$corner.txt"
if {!$pin_count} {
  fail "no tile pins found"
}

inputs_unchanged
