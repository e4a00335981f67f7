# ECO 1: a write to CUBE_LAT clears it
#
# In the released netlist cube_latency[7:0] sits behind two clock gates that
# share the enable rst | (latency_valid & latency > cube_latency), with
# latency[i] & !rst on each D pin, and response_error behind the gate enabled
# by rst | execute. With clear = execute & access_write & access_addr == 0x00f,
# the patched registers need the clear ORed into the shared enable, each
# cube_latency D pin ANDed with !(clear & !latency_valid), and the
# response_error D pin ANDed with !clear. The gate cells keep their places and
# sinks, and no flip-flop is added.

set reports $::env(ECO_REPORTS)
file mkdir $reports

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
# the top's routing layers and the global router's reserve, as its flow sets
# them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco1_

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# state of the released database, to be restored and compared at the end
set released_insts {}
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set released_nets [llength [$block getNets]]

# the registers whose next value changes, and the cells before their clock
# pins
set cube_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend cube_registers [inst_of "u_reg_bank.cube_latency\[$bit\]\$_DFFE_PP_"]
}
set error_register [inst_of "u_reg_bank.response_error\$_DFFE_PP_"]

# walks from a clock pin up through buffers to the clock gate
proc clock_path {inst} {
  set path {}
  set net [pin_net $inst CLK]
  while {1} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      lappend path "port [$net getName]"
      return [list $path NULL]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend path "[$cell getName] ($master)"
    if {[string match ICG* $master]} {
      return [list $path $cell]
    }
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] != "POWER" \
            && [[$iterm getNet] getSigType] != "GROUND"} {
        set input [$iterm getNet]
      }
    }
    if {$input == ""} {
      return [list $path NULL]
    }
    set net $input
  }
}

set listing [open $reports/eco_registers.rpt w]
puts $listing "register | clock pin driven by | clock gate | next value"
set cube_gates {}
foreach register [concat $cube_registers [list $error_register]] {
  lassign [clock_path $register] path gate
  if {$gate == "NULL"} {
    fail "[$register getName] has no clock gate: [join $path { <- }]"
  }
  set change [expr {$register == $error_register ? "D and not clear" : "enable or clear; D and not (clear and not latency_valid)"}]
  puts $listing "[$register getName] | [lindex $path 0] | [$gate getName] | $change"
  puts "ECO register [$register getName]: clock [join $path { <- }]"
  if {$register != $error_register && [lsearch -exact $cube_gates $gate] < 0} {
    lappend cube_gates $gate
  }
}
close $listing

# The clear goes into the enable that every cube_latency gate shares.
set enable_old [pin_net [lindex $cube_gates 0] ENA]
foreach gate $cube_gates {
  if {[pin_net $gate ENA] != $enable_old} {
    fail "the cube_latency clock gates have different enables"
  }
}
foreach iterm [$enable_old getITerms] {
  if {[$iterm getIoType] == "INPUT" && [lsearch -exact $cube_gates [$iterm getInst]] < 0} {
    fail "the cube_latency gate enable [$enable_old getName] also drives [[$iterm getInst] getName]"
  }
}
puts "ECO gates [join [lmap gate $cube_gates {$gate getName}] {, }] share enable [$enable_old getName]"

# signals the change reads, at the registers' outputs (QN: each holds the
# complement)
proc register_qn {name} {
  return [pin_net [inst_of $name] QN]
}
set address_qn {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_qn [register_qn "u_reg_bank.access_addr\[$bit\]\$_DFFE_PP_"]
}
set execute_qn [register_qn "u_reg_bank.execute\$_DFF_P_"]
set write_qn [register_qn "u_reg_bank.access_write\$_DFFE_PP_"]
set valid_qn [register_qn "u_collect.latency_valid\$_DFF_P_"]

# the edit; every net whose pins change is noted, to be routed again
global_route -start_incremental

set added {}
set changed_nets {}
proc note_net {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}
proc add_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $::prefix$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    note_net $net
  }
  lappend ::added $inst
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create $::block ${::prefix}n_$name]
  note_net $net
  return $net
}
proc move_load {inst pin net} {
  set iterm [$inst findITerm $pin]
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_net $net
}

# address 0x00f: bits 3 to 0 high (their QN low), bits 9 to 4 low
set low_n [add_net low_n]
set high_a [add_net high_a]
set high_b [add_net high_b]
set go [add_net go]
set clear [add_net clear]
set clear_n [add_net clear_n]
set keep [add_net keep]
set enable_new [add_net cube_enable]
add_cell low OR4x1_ASAP7_75t_R [list A [lindex $address_qn 0] B [lindex $address_qn 1] \
  C [lindex $address_qn 2] D [lindex $address_qn 3] Y $low_n]
add_cell high_a AND3x1_ASAP7_75t_R [list A [lindex $address_qn 4] B [lindex $address_qn 5] \
  C [lindex $address_qn 6] Y $high_a]
add_cell high_b AND3x1_ASAP7_75t_R [list A [lindex $address_qn 7] B [lindex $address_qn 8] \
  C [lindex $address_qn 9] Y $high_b]
add_cell go NOR3x1_ASAP7_75t_R [list A $low_n B $execute_qn C $write_qn Y $go]
add_cell clear AND3x1_ASAP7_75t_R [list A $go B $high_a C $high_b Y $clear]
add_cell clear_n NAND3x1_ASAP7_75t_R [list A $go B $high_a C $high_b Y $clear_n]
# keep = not (clear and not latency_valid)
add_cell keep NAND2x1_ASAP7_75t_R [list A $clear B $valid_qn Y $keep]

# the gate enable
set enable_or [add_cell cube_enable OR2x2_ASAP7_75t_R [list A $enable_old B $clear Y $enable_new]]
foreach gate $cube_gates {
  move_load $gate ENA $enable_new
}

# the D pins
set bit 0
foreach register $cube_registers {
  set d_old [pin_net $register D]
  set d_new [add_net cube_d_$bit]
  move_load $register D $d_new
  add_cell cube_d_$bit AND2x2_ASAP7_75t_R [list A $d_old B $keep Y $d_new]
  incr bit
}
set d_old [pin_net $error_register D]
set d_new [add_net error_d]
move_load $error_register D $d_new
add_cell error_d AND2x2_ASAP7_75t_R [list A $d_old B $clear_n Y $d_new]

global_connect

# placement: each new cell goes to the middle of the released cells it
# connects to (or of new cells already put), the fill around those points is
# taken out, and the detailed placer legalizes the new cells with every other
# cell locked
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell == $inst} {
        continue
      }
      if {[lsearch -exact $::added $cell] >= 0 && ![info exists ::put([$cell getName])]} {
        continue
      }
      set box [$cell getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc put_at_middle {inst} {
  set points [neighbours $inst]
  if {[llength $points] == 0} {
    return 0
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::put([$inst getName]) [list $x $y]
  return 1
}

set pending $added
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    if {![put_at_middle $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $pending]} {
    fail "new cells with no placed neighbour: [lmap inst $left {$inst getName}]"
  }
  set pending $left
}
# a few more rounds, now that every new cell has a point, draw each towards
# the new cells it drives or reads as well
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    put_at_middle $inst
  }
}

# fill within a window around each point is taken out; what is not under a
# new cell afterwards is put back as it was
set window_x [expr {[$block micronsToDbu $::env(ECO_WINDOW_X)]}]
set window_rows $::env(ECO_WINDOW_ROWS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
foreach inst $added {
  lassign $::put([$inst getName]) x y
  set x0 [expr {$x - $window_x}]
  set x1 [expr {$x + $window_x}]
  set y0 [expr {$y - $window_rows * $row_height}]
  set y1 [expr {$y + $window_rows * $row_height}]
  foreach other [$block getInsts] {
    if {[lsearch -exact $added $other] >= 0} {
      continue
    }
    set master [$other getMaster]
    if {![$master isFiller] && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    lappend removed_fill [list [$other getName] [$master getName] [$other getLocation] [$other getOrient]]
    odb::dbInst_destroy $other
  }
}
puts "ECO fill taken out around the new cells: [llength $removed_fill]"

# every released cell is locked while the new ones are legalized
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_insts $name]} {
    $inst setPlacementStatus [lindex [dict get $released_insts $name] 0]
  }
}

# fill that no new cell covers goes back with its name, cell and place
set restored 0
set gone {}
foreach fill $removed_fill {
  lassign $fill name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location fx fy
  set fx1 [expr {$fx + [$master getWidth]}]
  set fy1 [expr {$fy + [$master getHeight]}]
  set covered 0
  foreach inst $added {
    set box [$inst getBBox]
    if {!([$box xMax] <= $fx || [$box xMin] >= $fx1 || [$box yMax] <= $fy || [$box yMin] >= $fy1)} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend gone $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $fx $fy
  $inst setPlacementStatus [lindex [dict get $released_insts $name] 0]
  incr restored
}
puts "ECO fill put back: $restored, under new cells: [llength $gone]"

# routes of the changed nets
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# hold on the changed paths: every released cell and every unchanged net is
# held, so that repair can only add buffers on the changed nets and size the
# new cells
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $changed_nets $net] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -global_routing
set endpoints {}
foreach register [concat $cube_registers [list $error_register]] {
  lappend endpoints "[$register getName]/D"
}
foreach gate $cube_gates {
  lappend endpoints "[$gate getName]/ENA"
}
proc report_changed {file} {
  set out [open $file w]
  close $out
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -through [get_pins $::endpoints] -group_count 20 \
        -format end >> $file
    }
  }
}
report_changed $reports/eco_timing_estimated.rpt

global_route -start_incremental
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
global_route -end_incremental
foreach inst [$block getInsts] {
  if {![dict exists $released_insts [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
puts "ECO hold repair added [expr {[llength [$block getInsts]] - $before}] cells"

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# the changed nets and any the repair made, routed in detail around the rest
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

if {[file size $reports/eco_route_drc.rpt] > 0} {
  fail "the router left violations, see $reports/eco_route_drc.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "nets without wires after detailed routing: [lrange $unrouted 0 19]"
}

# fill into what the new cells left free
filler_placement -prefix ${prefix}fill_ $::env(ECO_FILL_CELLS)
global_connect

# reports: cells added, removed and resized, nets routed again, and timing
# on the extracted layout
set out [open $reports/eco_cells.rpt w]
set count_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_insts $name]} {
    lassign [$inst getLocation] x y
    puts $out "added $name [[$inst getMaster] getName] [$block dbuToMicrons $x] [$block dbuToMicrons $y]"
    incr count_added
  } else {
    lassign [dict get $released_insts $name] status location master
    if {$master != [[$inst getMaster] getName]} {
      puts $out "resized $name $master [[$inst getMaster] getName]"
    }
    if {$location != [$inst getLocation]} {
      puts $out "moved $name $location [$inst getLocation]"
    }
  }
}
set count_removed 0
dict for {name state} $released_insts {
  if {[$block findInst $name] == "NULL"} {
    puts $out "removed $name [lindex $state 2]"
    incr count_removed
  }
}
close $out
puts "ECO cells added $count_added, removed $count_removed"

set out [open $reports/eco_nets.rpt w]
foreach net $changed_nets {
  puts $out [$net getName]
}
close $out

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_changed $reports/eco_timing.rpt
report_checks -corner slow -path_delay max -format end -group_count 5
report_checks -corner fast -path_delay min -format end -group_count 5
set timing [open $reports/eco_timing.rpt]
set text [read $timing]
close $timing
if {[string first VIOLATED $text] >= 0} {
  fail "a changed path misses setup or hold, see $reports/eco_timing.rpt"
}

write_db $::env(ECO_OUT)
