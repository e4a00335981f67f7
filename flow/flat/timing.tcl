source [file join [file dirname [info script]] load.tcl]

step "timing"
set summary [open [file join $reports timing_$corner.rpt] w]
set paths [open [file join $reports timing_${corner}_paths.rpt] w]
set failures {}

proc note {line} {
  puts $line
  puts $::summary $line
}

proc ps {value} {
  format %.1f $value
}

note "Flat timing of $top_design with [llength $tile_names] copies of $tile_design at $corner, [file tail $sdc]"
note "parasitics: $annotation"
note "gate enables taken off their tie cell: [llength $released] ([join $released {, }])"

# constraint coverage
# An endpoint that check_setup lists, but that a set_max_delay bounds (the
# reset inputs, whose hold is false by design), counts as constrained. The
# released gate enables are expected in the list.
set text [capture check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks]
set kind ""
array set listed {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) (.+?)\.$} $line -> total kind]} {
    set listed($kind) {}
    set expected($kind) $total
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    lappend listed($kind) [string trim $name]
  } else {
    fail "unparsed line in the check_setup report: $line"
  }
}
set bounded {}
set unconstrained {}
foreach kind [array names listed] {
  if {![string match "unconstrained endpoint*" $kind]} {
    lappend failures "check_setup: $expected($kind) $kind"
    continue
  }
  if {[llength $listed($kind)] != $expected($kind)} {
    fail "check_setup counts $expected($kind) $kind but lists [llength $listed($kind)]"
  }
  foreach name $listed($kind) {
    if {$name in $released} continue
    set pin [find_pin $name]
    if {![llength $pin]} {
      fail "check_setup names $name, which is not in the design"
    }
    set delay_bound 0
    foreach end [find_timing_paths -to $pin -path_delay max] {
      if {[$end is_path_delay]} {
        set delay_bound 1
      }
    }
    if {$delay_bound} {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  }
}

# check_setup did not list an output port whose output delay was removed,
# so every output port must also end a timed path.
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $unconstrained && ![llength [find_timing_paths -to $port -path_delay max]]} {
    lappend unconstrained $name
  }
}
note "endpoints bounded only by set_max_delay: [llength $bounded] ([join $bounded {, }])"
note "unconstrained endpoints: [llength $unconstrained]"
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as: [join [lrange $unconstrained 0 9] {, }]"
}

# setup and hold
note ""
note [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" violators]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  foreach value [list $wns $tns $violators] {
    if {![string is double -strict $value]} {
      fail "unparsed $check figure '$value'"
    }
  }
  note [format "%-6s %10.1f %12.1f %10d" $check $wns $tns $violators]
  if {$wns < 0 || $violators > 0} {
    lappend failures "$check: WNS [ps $wns] ps, TNS [ps $tns] ps, $violators violating endpoints"
  }
}

# Violations at a scan input are counted apart, because in func mode the
# scan enable is held low and the scan input then carries no data.
foreach {check side} {setup max hold min} {
  set scan 0
  set other {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end slack] >= 0} continue
    if {[string match */SI [get_full_name [$end pin]]]} {
      incr scan
    } else {
      lappend other [get_full_name [$end pin]]
    }
  }
  if {$scan + [llength $other] == 0} continue
  note "$check endpoints with negative slack: $scan at a scan input (SI), [llength $other] elsewhere [lrange $other 0 9]"
}

# worst paths
foreach {check side} {setup max hold min} {
  note ""
  note "worst $check endpoints (slack, startpoint, endpoint)"
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 9] {
    set start [[[$end path] start_path] pin]
    note [format "%9.1f  %s -> %s" [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
  }
  puts $paths [capture report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end]
  puts $paths [capture report_checks -path_delay $side -group_path_count 3 \
                 -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
}

# face paths
step "face paths"
# The face slacks are pin slacks, which with clock reconvergence credit on
# can carry the credit of another launch and read higher than any path
# through the pin (flow/flat/port_paths.tcl). They are read with the credit
# off, each then a lower bound of its paths' slack; the worst paths above
# keep the credit, as sign-off does.
set ::sta_crpr_enabled 0
# Each face input of a tile is traced back through the top's repeaters to
# the output of the tile that drives it. Its slack is the worst slack at the
# first cells that the input reaches inside the receiving tile. Inputs that
# no tile drives face the edge of the block.
set bits {}
set edge_inputs {}
foreach tile $tile_names {
  foreach input [get_pins $tile/face_*_i_*] {
    set net [get_nets -of_objects $input]
    set receivers {}
    foreach pin [net_pins $net] {
      if {[$pin is_leaf] && [$pin is_load] && [string first $tile/ [get_full_name $pin]] == 0} {
        lappend receivers $pin
      }
    }
    set sender ""
    set driver ""
    set repeaters 0
    while {$repeaters < 50} {
      set driver ""
      set outputs {}
      foreach pin [net_pins $net] {
        if {[$pin is_leaf] && [$pin is_driver]} {
          set driver $pin
        }
        if {[$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      if {[llength $outputs]} {
        set sender [lindex $outputs 0]
        break
      }
      if {$driver eq ""} break
      set driver_inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
      if {[llength $driver_inputs] != 1} break
      set net [get_nets -of_objects [lindex $driver_inputs 0]]
      incr repeaters
    }
    if {$sender eq ""} {
      lappend edge_inputs [list [get_full_name $input] [expr {$driver eq "" ? "nothing" : [get_property [$driver instance] ref_name]}]]
      continue
    }
    set setup INF
    set hold INF
    set setup_pin ""
    set hold_pin ""
    foreach pin $receivers {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($setup eq "INF" || $slack < $setup)} {
        set setup $slack
        set setup_pin $pin
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
        set hold $slack
        set hold_pin $pin
      }
    }
    lappend bits [list [get_full_name $sender] [get_full_name $input] $repeaters $setup $hold $setup_pin $hold_pin]
  }
}

set faces [open [file join $reports face_paths_$corner.rpt] w]
puts $faces [format "%-28s %-28s %9s %11s %10s" sender receiver repeaters "setup (ps)" "hold (ps)"]
array set link_bits {}
set untimed {}
foreach bit $bits {
  lassign $bit sender receiver repeaters setup hold
  puts $faces [format "%-28s %-28s %9d %11.1f %10.1f" $sender $receiver $repeaters $setup $hold]
  if {$setup eq "INF" || $hold eq "INF"} {
    lappend untimed $receiver
  }
  if {![regexp {^(.*)/(face_[a-z]_o)_(.*)$} $sender -> sender_tile sender_face sender_bit] ||
      ![regexp {^(.*)/(face_[a-z]_i)_(.*)$} $receiver -> receiver_tile receiver_face receiver_bit]} {
    fail "face bit $sender -> $receiver does not name a face port"
  }
  lappend link_bits([list $sender_tile $sender_face $receiver_tile $receiver_face]) $bit
}
close $faces

note ""
note "face paths between tiles, $corner ([llength $bits] bits in [array size link_bits] links, every bit in face_paths_$corner.rpt)"
note [format "%-22s %-22s %4s %9s %10s %-18s %10s %-18s" sender receiver bits repeaters "setup (ps)" "worst bit" "hold (ps)" "worst bit"]
set worst_setup ""
set worst_hold ""
foreach link [lsort [array names link_bits]] {
  lassign $link sender_tile sender_face receiver_tile receiver_face
  set setup INF
  set hold INF
  set setup_bit -
  set hold_bit -
  set most 0
  foreach bit $link_bits($link) {
    lassign $bit sender receiver repeaters bit_setup bit_hold
    set most [expr {max($most, $repeaters)}]
    if {$bit_setup ne "INF" && ($setup eq "INF" || $bit_setup < $setup)} {
      set setup $bit_setup
      set setup_bit [lindex [split $receiver /] end]
    }
    if {$bit_hold ne "INF" && ($hold eq "INF" || $bit_hold < $hold)} {
      set hold $bit_hold
      set hold_bit [lindex [split $receiver /] end]
    }
  }
  note [format "%-22s %-22s %4d %9d %10s %-18s %10s %-18s" "$sender_tile $sender_face" "$receiver_tile $receiver_face" \
          [llength $link_bits($link)] $most [ps $setup] $setup_bit [ps $hold] $hold_bit]
}
foreach bit $bits {
  lassign $bit sender receiver repeaters setup hold setup_pin hold_pin
  if {$setup ne "INF" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
    set worst_setup [list $setup $setup_pin]
  }
  if {$hold ne "INF" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold $hold_pin]
  }
}
# A face input that is traced to no tile must be tied off at the edge of the
# block. Anything else is a face path that the trace lost.
set edge_drivers {}
set lost {}
foreach entry $edge_inputs {
  lassign $entry input driver
  dict incr edge_drivers $driver
  if {![string match TIE* $driver]} {
    lappend lost "$input ($driver)"
  }
}
note "face inputs at the edge of the block, by driver: [llength $edge_inputs] ($edge_drivers)"
if {[llength $lost]} {
  lappend failures "[llength $lost] face inputs traced to neither a tile nor a tie cell, such as: [join [lrange $lost 0 9] {, }]"
}

if {![llength $bits]} {
  lappend failures "no face path between tiles found"
}
if {[llength $untimed]} {
  lappend failures "[llength $untimed] face inputs without a timed path, such as: [join [lrange $untimed 0 9] {, }]"
}
foreach {check worst side} [list setup $worst_setup max hold $worst_hold min] {
  if {$worst eq ""} continue
  if {[lindex $worst 0] < 0} {
    lappend failures "face $check: [ps [lindex $worst 0]] ps"
  }
  puts $paths "worst face $check path"
  puts $paths [capture report_checks -path_delay $side -through [lindex $worst 1] \
                 -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
}
close $paths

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
