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

# The flops hold only QN, so every flop net is a complement.
set bank $::env(ECO_BANK)
set address_n {}
set address_flops {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_flops [register "$bank.access_addr\[$bit\]"]
  lappend address_n [register_net "$bank.access_addr\[$bit\]" QN]
}
set write_n [register_net $bank.access_write QN]
set active_n [register_net $bank.any_active QN]
set reset_n [register_net $::env(ECO_RESET_REGISTER) QN]
set error_flop [register $bank.response_error]
set read_flop [register "$bank.response_rdata\[0\]"]
set error_d [[$error_flop findITerm D] getNet]
set read_d [[$read_flop findITerm D] getNet]

# cell functions from the slow Liberty, as bitwise expressions
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
set functions [dict create]
proc output_function {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::functions $master]} {
    return [dict get $::functions $master]
  }
  set found {}
  if {![[$inst getMaster] isSequential]} {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] ne "OUTPUT"} continue
      set port [get_lib_pins -quiet "*/$master/[$mterm getName]"]
      if {[llength $port] == 0} continue
      set function [get_property [lindex $port 0] function]
      if {$function eq ""} continue
      regsub -all {([A-Za-z_][A-Za-z_0-9]*)} $function {$v(\1)} function
      set found [list [$mterm getName] [string map {* & + | ! ~} $function]]
    }
  }
  dict set ::functions $master $found
  return $found
}

# Functions of the ten address bits, as truth tables of 1024 bits, found by
# walking forward from the address flops through the bank's combinational
# cells. Bit i of a table is the net's value when access_addr is i.
set all_ones [expr {(1 << 1024) - 1}]
proc bit_table {bit} {
  set table 0
  for {set address 0} {$address < 1024} {incr address} {
    if {($address >> $bit) & 1} {
      set table [expr {$table | (1 << $address)}]
    }
  }
  return $table
}
set tables [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set tables [lindex $address_n $bit] [expr {$all_ones & ~[bit_table $bit]}]
}
set frontier $address_n
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lassign [output_function $inst] output function
      if {$function eq ""} continue
      set out [[$inst findITerm $output] getNet]
      if {$out eq "NULL" || [dict exists $tables $out]} continue
      set known 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set input_net [$input getNet]
        if {$input_net eq "NULL" || ![dict exists $tables $input_net]} {
          set known 0
          break
        }
        set v([[$input getMTerm] getName]) [dict get $tables $input_net]
      }
      if {!$known} continue
      dict set tables $out [expr "\$all_ones & ($function)"]
      lappend next $out
    }
  }
  set frontier $next
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "[$net getName] has no driver"
}

proc distance {inst point} {
  lassign [centre $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Word address 3 from one net of the bank's decode, or from the two whose AND
# it is with the nearest drivers. The read mux shares partial decodes of the
# address, so the netlist holds them where it holds no single-address one.
set word_3 [expr {1 << 3}]
set decode {}
dict for {net table} $tables {
  if {$table == ($all_ones ^ $word_3) && $decode eq ""} {
    set decode [list complement $net]
  } elseif {$table == $word_3 && $decode eq ""} {
    set decode [list true $net]
  }
}
if {$decode eq ""} {
  set best_distance Inf
  set candidates [dict keys $tables]
  foreach first $candidates {
    set a [dict get $tables $first]
    if {($a & $word_3) == 0} continue
    foreach second $candidates {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      if {([dict get $tables $second] & $a) != $word_3} continue
      set d [distance [net_driver $first] [centre [net_driver $second]]]
      if {$d < $best_distance} {
        set decode [list pair $first $second]
        set best_distance $d
      }
    }
  }
}
if {$decode eq ""} {
  eco_fail "no net or pair of nets in the bank decodes word address 3"
}

# A net of the other polarity, through buffers and inverters within three
# cells, or "" if there is none. With same set, the nets of equal polarity.
proc polarity_nets {net same} {
  set found {}
  set tables [dict create $net 2]
  set frontier [list $net]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach source $frontier {
      foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        if {[llength $inputs] != 1} continue
        lassign [output_function $inst] output function
        if {$function eq ""} continue
        set out [[$inst findITerm $output] getNet]
        if {$out eq "NULL" || [dict exists $tables $out]} continue
        set v([[$iterm getMTerm] getName]) [dict get $tables $source]
        set table [expr "3 & ($function)"]
        dict set tables $out $table
        if {$table == ($same ? 2 : 1)} {
          lappend found $out
        }
        lappend next $out
      }
    }
    set frontier $next
  }
  return $found
}

set write [lindex [polarity_nets $write_n 0] 0]
set reset [lindex [polarity_nets $reset_n 0] 0]
set reset_tree [concat [list $reset_n] [polarity_nets $reset_n 1]]

# The error flop's D gate holds the bank's reset as one input of its AND
# terms. The exemption joins that input, so the D path itself is untouched.
set error_gate [net_driver $error_d]
set error_reset ""
foreach iterm [$error_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] in $reset_tree} {
    set error_reset $iterm
  }
}
if {$error_reset eq ""} {
  eco_fail "the gate on [$error_flop getName]/D has no input on the bank's reset"
}
set reset_d [$error_reset getNet]

# anchors: the decode's drivers, the error flop's D gate, and the read
# term's flops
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
set anchors [dict create \
  decode [centroid [lmap net [lrange $decode 1 end] {net_driver $net}]] \
  error [centre $error_gate] \
  read [centroid [list $read_flop [register $bank.any_active] [register $::env(ECO_RESET_REGISTER)]]]]

# The logic, as {name function anchor inputs}. ACTIVE is read when
# access_addr is 3 and access_write is low. That read clears the error
# gate's reset input, and sets rdata[0]'s D to any_active outside reset.
# The old D is 0 whenever access_addr is 3, since no register reads there,
# so an XOR with the read term is its OR and adds one gate to the old path.
set roles {}
switch [lindex $decode 0] {
  complement { set word_3_n [lindex $decode 1] }
  true {
    lappend roles [list word_3_n inv decode [list [lindex $decode 1]]]
    set word_3_n word_3_n
  }
  pair {
    lappend roles [list word_3_n nand decode [lrange $decode 1 2]]
    set word_3_n word_3_n
  }
}
if {$write eq ""} {
  lappend roles [list write inv decode [list $write_n]]
  set write write
}
if {$reset eq ""} {
  lappend roles [list reset inv error [list $reset_n]]
  set reset reset
}
lappend roles \
  [list active_read nor decode [list $word_3_n $write]] \
  [list error_reset nor error [list $reset active_read]] \
  [list read_set_n nand read [list $reset_n active_read]] \
  [list read_term nor read [list read_set_n $active_n]] \
  [list read_next xor read [list $read_d read_term]]

# pins that leave their nets for a new one
set cuts [list [list $error_reset $reset_d error_reset] [list [$read_flop findITerm D] $read_d read_next]]

# spare gates and the functions each can take, with the pins used
# An AOI22 with its B pins left on the tie is a NAND2, and an AOI22 or OAI22
# with its pins paired is a NOR2 or a NAND2.
set implementations {
  NAND2x1 {nand {A B}}
  NOR2x1 {nor {A B}}
  INVx2 {inv {A}}
  XOR2x1 {xor {A B}}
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

proc gate_kind {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc can_take {inst function} {
  return [dict exists [dict get $::implementations [gate_kind $inst]] $function]
}

# The wire that an assignment of gates asks for, estimated as the distance
# from each gate to the driver of every existing net it taps, counted twice
# since that wire loads a path of the released design, to the gates that
# feed it, and to the pins its output moves to, with 2 um more for a gate
# that stands in for another cell.
set role_names [lmap role $roles {lindex $role 0}]
set sinks [dict create error_reset [list $error_gate] read_next [list $read_flop]]
set drivers [dict create]
foreach role $roles {
  foreach input [lindex $role 3] {
    if {$input ni $role_names} {
      dict set drivers $input [centre [net_driver $input]]
    }
  }
}

proc total_cost {assigned} {
  set total 0
  foreach role $::roles {
    lassign $role name function anchor inputs
    set inst [dict get $assigned $name]
    if {[lindex [dict keys [dict get $::implementations [gate_kind $inst]]] 0] ne $function} {
      incr total 2000
    }
    foreach input $inputs {
      if {$input in $::role_names} {
        incr total [distance $inst [centre [dict get $assigned $input]]]
      } else {
        incr total [expr {2 * [distance $inst [dict get $::drivers $input]]}]
      }
    }
    if {[dict exists $::sinks $name]} {
      foreach sink [dict get $::sinks $name] {
        incr total [distance $inst [centre $sink]]
      }
    }
  }
  return $total
}

# scarce functions first, each to the free gate nearest its anchor
set assigned [dict create]
set used {}
foreach function {xor oai nor inv nand} {
  foreach role $roles {
    lassign $role name role_function anchor
    if {$role_function ne $function} continue
    set best ""
    set best_distance Inf
    foreach inst $spares {
      if {$inst in $used || ![can_take $inst $function]} continue
      set d [distance $inst [dict get $anchors $anchor]]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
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
# the estimated wire
set cost [total_cost $assigned]
set improved 1
while {$improved} {
  set improved 0
  foreach first $role_names {
    foreach second $role_names {
      set a [dict get $assigned $first]
      set b [dict get $assigned $second]
      set first_function [lindex [lsearch -index 0 -inline $roles $first] 1]
      set second_function [lindex [lsearch -index 0 -inline $roles $second] 1]
      if {$a eq $b || ![can_take $a $second_function] || ![can_take $b $first_function]} continue
      set trial [dict replace $assigned $first $b $second $a]
      set trial_cost [total_cost $trial]
      if {$trial_cost < $cost} {
        set assigned $trial
        set cost $trial_cost
        set improved 1
      }
    }
    set function [lindex [lsearch -index 0 -inline $roles $first] 1]
    foreach inst $spares {
      if {$inst in [dict values $assigned] || ![can_take $inst $function]} continue
      set trial [dict replace $assigned $first $inst]
      set trial_cost [total_cost $trial]
      if {$trial_cost < $cost} {
        set assigned $trial
        set cost $trial_cost
        set improved 1
      }
    }
  }
}
set used [dict values $assigned]

# the layers of every net that the ECO taps or cuts, before any edit
set tapped {}
foreach role $roles {
  foreach input [lindex $role 3] {
    if {$input ni $role_names && $input ni $tapped} {
      lappend tapped $input
    }
  }
}
set cut_nets [lsort -unique [lmap cut $cuts {lindex $cut 1}]]
set layers_file [open $reports/eco_nets.txt w]
puts $layers_file "# net\tuse\tlayers before the ECO"
foreach net $tapped {
  puts $layers_file "[$net getName]\t[expr {$net in $cut_nets ? "cut and tapped" : "tapped"}]\t[join [net_layers $net] ,]"
}
foreach net $cut_nets {
  if {$net ni $tapped} {
    puts $layers_file "[$net getName]\tcut\t[join [net_layers $net] ,]"
  }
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

# the error gate's reset pin and rdata[0]'s D pin leave their old nets for
# the new logic
foreach cut $cuts {
  lassign $cut iterm old name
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
