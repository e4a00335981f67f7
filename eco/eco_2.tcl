# ECO 2: the ACTIVE register (0x00C) from spare gates on release 1.3's top
# This session changes connections only. It builds the decode of word
# address 3, the new term of response_rdata[0] and the exemption in
# response_error from spare gates near the register bank, cuts the two
# flops' D pins and the used spare inputs from their old nets on M1 to M4,
# and writes the plan of the branches that the routing session adds.
read_db $::env(ECO_START)
source [file join [file dirname [info script]] wiring.tcl]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z_]+_$} $name {} name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    eco_fail "no register $name in the released top"
  }
  return [dict get $::registers $name]
}

proc register_net {name pin} {
  set iterm [[register $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "register $name has no net on $pin"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops hold only QN, so every tapped net is a complement.
set bank $::env(ECO_BANK)
set address_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_n [register_net "$bank.access_addr\[$bit\]" QN]
}
set write_n [register_net $bank.access_write QN]
set active_n [register_net $bank.any_active QN]
set reset_n [register_net $::env(ECO_RESET_REGISTER) QN]
set error_flop [register $bank.response_error]
set read_flop [register "$bank.response_rdata\[0\]"]
set error_d [[$error_flop findITerm D] getNet]
set read_d [[$read_flop findITerm D] getNet]

# anchors: the address flops, the error flop, and the read term's flops
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set address_flops {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_flops [register "$bank.access_addr\[$bit\]"]
}
set anchors [dict create \
  decode [centroid $address_flops] \
  error [centre $error_flop] \
  read [centroid [list $read_flop [register $bank.any_active] [register $::env(ECO_RESET_REGISTER)]]]]

# the logic, as {name function anchor inputs}
# ACTIVE is read when access_addr is 3 and access_write is low. The error
# flop's D is kept unless that read is decoded, and rdata[0]'s D gets
# any_active then, outside reset.
set roles [list \
  [list upper_23 nand decode [list [lindex $address_n 2] [lindex $address_n 3]]] \
  [list upper_45 nand decode [list [lindex $address_n 4] [lindex $address_n 5]]] \
  [list upper_67 nand decode [list [lindex $address_n 6] [lindex $address_n 7]]] \
  [list upper_89 nand decode [list [lindex $address_n 8] [lindex $address_n 9]]] \
  [list upper_low nor decode {upper_23 upper_45}] \
  [list upper_high nor decode {upper_67 upper_89}] \
  [list upper_nonzero nand decode {upper_low upper_high}] \
  [list lower_three nor decode [list [lindex $address_n 0] [lindex $address_n 1]]] \
  [list active_read_n nand decode [list lower_three $write_n]] \
  [list active_read nor decode {upper_nonzero active_read_n}] \
  [list error_kept_n oai error [list upper_nonzero active_read_n $error_d $error_d]] \
  [list error_next inv error {error_kept_n}] \
  [list read_set_n nand read [list $reset_n active_read]] \
  [list read_old_n inv read [list $read_d]] \
  [list read_next oai read [list read_set_n $active_n read_old_n read_old_n]] \
]

# spare gates and the functions each can take, with the pins used
# An AOI22 with its B pins left on the tie is a NAND2, and an AOI22 or OAI22
# with its pins paired is a NOR2 or a NAND2.
set implementations {
  NAND2x1 {nand {A B}}
  NOR2x1 {nor {A B}}
  INVx2 {inv {A}}
  AOI22x1 {nand {A1 A2} nor {{A1 A2} {B1 B2}}}
  OAI22x1 {oai {A1 A2 B1 B2} nand {{A1 A2} {B1 B2}}}
}
set spares {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_SPARE_PATTERN) [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  if {![dict exists $implementations $kind]} continue
  lappend spares $inst
}
if {[llength $spares] < [llength $roles]} {
  eco_fail "[llength $spares] spare gates match $::env(ECO_SPARE_PATTERN), [llength $roles] needed"
}

proc distance {inst point} {
  lassign [centre $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc gate_kind {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc can_take {inst function} {
  return [dict exists [dict get $::implementations [gate_kind $inst]] $function]
}

# distance from a gate to a function's anchor, and 2 um more where the gate
# stands in for another cell
proc cost {inst role} {
  lassign $role name function anchor
  set cost [distance $inst [dict get $::anchors $anchor]]
  if {[lindex [dict keys [dict get $::implementations [gate_kind $inst]]] 0] ne $function} {
    incr cost 2000
  }
  return $cost
}

# scarce functions first, each to the nearest free gate that can take it
set assigned [dict create]
set used {}
foreach function {oai nor inv nand} {
  foreach role $roles {
    lassign $role name role_function
    if {$role_function ne $function} continue
    set best ""
    set best_cost Inf
    foreach inst $spares {
      if {$inst in $used || ![can_take $inst $function]} continue
      set c [cost $inst $role]
      if {$c < $best_cost} {
        set best $inst
        set best_cost $c
      }
    }
    if {$best eq ""} {
      eco_fail "no free spare gate can take $name ($function)"
    }
    lappend used $best
    dict set assigned $name $best
  }
}

# then swaps between functions and moves to free gates while they shorten
# the sum of distances
set improved 1
while {$improved} {
  set improved 0
  foreach first $roles {
    foreach second $roles {
      set a [dict get $assigned [lindex $first 0]]
      set b [dict get $assigned [lindex $second 0]]
      if {$a eq $b || ![can_take $a [lindex $second 1]] || ![can_take $b [lindex $first 1]]} continue
      if {[cost $b $first] + [cost $a $second] < [cost $a $first] + [cost $b $second]} {
        dict set assigned [lindex $first 0] $b
        dict set assigned [lindex $second 0] $a
        set improved 1
      }
    }
    foreach inst $spares {
      set current [dict get $assigned [lindex $first 0]]
      if {$inst in [dict values $assigned] || ![can_take $inst [lindex $first 1]]} continue
      if {[cost $inst $first] < [cost $current $first]} {
        dict set assigned [lindex $first 0] $inst
        set improved 1
      }
    }
  }
}
set used [dict values $assigned]

# the layers of every net that the ECO taps or cuts, before any edit
set tapped [lsort -unique [list {*}$address_n $write_n $active_n $reset_n]]
set cut_nets [list $error_d $read_d]
set layers_file [open $reports/eco_nets.txt w]
puts $layers_file "# net\tuse\tlayers before the ECO"
foreach net $tapped {
  puts $layers_file "[$net getName]\ttapped\t[join [net_layers $net] ,]"
}
foreach net $cut_nets {
  puts $layers_file "[$net getName]\tcut and tapped\t[join [net_layers $net] ,]"
}

# new nets, one for each gate output
set new_nets [dict create]
foreach role $roles {
  set name [lindex $role 0]
  if {[$block findNet eco2_$name] ne "NULL"} {
    eco_fail "net eco2_$name is already in the released top"
  }
  dict set new_nets $name [odb::dbNet_create $block eco2_$name]
}

proc source_net {input} {
  if {[dict exists $::new_nets $input]} {
    return [dict get $::new_nets $input]
  }
  return $input
}

# spare inputs leave their tie nets, which lose those branches
set ties [dict create]
set connections {}
foreach role $roles {
  lassign $role name function anchor inputs
  set inst [dict get $assigned $name]
  set pins [dict get [dict get $implementations [gate_kind $inst]] $function]
  $inst setDoNotTouch 0
  foreach pin_group $pins input $inputs {
    foreach pin $pin_group {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        dict set ties [$tie getName] $tie
        $iterm disconnect
      }
      $iterm connect [source_net $input]
      lappend connections [list $inst $pin [source_net $input]]
    }
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    eco_fail "[$inst getName]/Y is not open"
  }
  $output connect [dict get $new_nets $name]
  $inst setDoNotTouch 1
}
# A tie net's wire runs over its group's pins on M2 and shuts in the inputs
# that the ECO takes, so each tie net that gives up a pin is routed again
# whole. Its wire must lie on M1 to M4.
dict for {name tie} $ties {
  set layers [net_layers $tie]
  foreach layer $layers {
    if {$layer ni $::eco_open_layers && $layer ni $::eco_open_vias} {
      eco_fail "tie net $name has wire on $layer"
    }
  }
  puts $layers_file "$name\ttie, routed again\t[join $layers ,]"
  odb::dbWire_destroy [$tie getWire]
  $tie setDoNotTouch 1
}

# the response flops' D pins leave their old nets for the new logic
set flop_moves [list [list $error_flop $error_d error_next] [list $read_flop $read_d read_next]]
foreach move $flop_moves {
  lassign $move flop old name
  set iterm [$flop findITerm D]
  cut_branch $old $iterm
  $iterm disconnect
  $iterm connect [dict get $new_nets $name]
}

foreach net $cut_nets {
  puts $layers_file "[$net getName]\tafter the cut\t[join [net_layers $net] ,]"
}
close $layers_file

# the spare cells used, with every pin's net
set listing [open $::env(ECO_SPARES_USED) w]
puts $listing "# spare cells used by ECO 2 and their connections, written by eco/eco_2.tcl"
puts $listing "# instance\tcell\tpin\tnet"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $listing

# Branches for the routing session: a new net is routed whole, and a net
# that keeps its wire gets one branch from the nearest of its wires on M2
# to M4 to its new loads.
set plan [open $::env(ECO_PLAN) w]
foreach role $roles {
  puts $plan [list new eco2_[lindex $role 0]]
}
foreach name [dict keys $ties] {
  puts $plan [list again $name]
}
set branch_nets [dict create]
foreach connection $connections {
  lassign $connection inst pin net
  if {[string match eco2_* [$net getName]]} continue
  dict lappend branch_nets [$net getName] "[$inst getName]/$pin"
}
dict for {name loads} $branch_nets {
  set net [$block findNet $name]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [centre [$block findInst [lindex [split $load /] 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set junction [junction_box $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts $plan [list branch $name $loads $junction]
}
close $plan

# gates used, with their distance to the anchor of their function
set use_file [open $reports/eco_gates.txt w]
puts $use_file "# function\tgate\tcell\tx um\ty um\tdistance to its anchor um"
set dbu [$block getDbUnitsPerMicron]
foreach role $roles {
  lassign $role name function anchor
  set inst [dict get $assigned $name]
  lassign [centre $inst] x y
  puts $use_file [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([distance $inst [dict get $anchors $anchor]]) / $dbu}]]
}
close $use_file

write_db $::env(ECO_PATCHED)
write_def $::env(ECO_PATCHED_DEF)
puts "ECO 2: [llength $roles] spare gates connected, [llength $tapped] nets tapped, [llength $cut_nets] cut, [dict size $ties] tie nets to route again"
