# pclk insertion to match clk
# In shift mode both clocks come from one tester clock, and in every mode the
# APB data crossings keep a hold check, so the pclk tree is delayed at its
# root until its registers are clocked with the core's. Its own tree is
# about 250 ps shorter, and the hold repair on every crossing would cost more
# delay than the crossing bound leaves.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 40 "no timed register on $clock"
  }
  expr {$sum / $count}
}

set target [mean_arrival clk]
set port_net [[$block findBTerm pclk] getNet]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$pin_box yMin] - 2000}]
set stages 0
while {[set arrival [mean_arrival pclk]] < $target - 10} {
  if {$stages == 40} {
    utl::error FLW 41 "pclk still [format %.1f [expr {$target - $arrival}]] ps early after $stages buffers"
  }
  set buffer [odb::dbInst_create $block $master "pclk_delay_$stages"]
  set net [odb::dbNet_create $block "pclk_delay_${stages}_out"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  incr stages
}
utl::info FLW 42 "pclk mean register arrival [format %.1f $arrival] ps against clk [format %.1f $target] ps, $stages delay buffers"
