global block dbu core_left core_bottom core_width core_height
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count $::env(SCAN_CHAINS)

# first placement
# The flow leaves the cells unplaced here. A plain placement gives the
# locations that the chains follow, pulled to the pins where the floorplan
# has placed them already, as in a tile.
set io_args {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    set io_args -skip_io
    break
  }
}
global_placement -density [place_density_with_lb_addon] {*}$io_args \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# scan flops
# A synchronizer's first stage is chained straight into its second, so that
# no chain carries the first stage's output anywhere else.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
# The second stage is found by its name, since its D input is the first
# stage's QN through an inverter or the synchronizer's reset gate.
set followers {}
foreach pattern $::env(SCAN_SYNCHRONIZERS) {
  foreach inst $flops {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    set stage [$block findInst [string map {sync_first sync_second} $name]]
    if {$stage eq "NULL" || [$stage findITerm SI] eq "NULL"} {
      utl::error FLW 24 "no second stage found after $name"
    }
    dict set followers $inst $stage
  }
}

# Flops of the segment clock (the APB clock at the top) leave the strips and
# form one segment of their own, entered and left through lockup latches.
set segment_flops {}
if {[info exists ::env(SCAN_SEGMENT_CLOCK)] && $::env(SCAN_SEGMENT_CLOCK) ne ""} {
  foreach cell [all_registers -clock $::env(SCAN_SEGMENT_CLOCK) -edge_triggered -cells] {
    lappend segment_flops [sta::sta_to_db_inst $cell]
  }
  if {[llength $segment_flops] == 0} {
    utl::error FLW 22 "no flops on the segment clock $::env(SCAN_SEGMENT_CLOCK)"
  }
}
set units {}
set segment_units {}
foreach inst $flops {
  if {$inst in [dict values $followers]} continue
  lassign [centre $inst] x y
  set members [list $inst]
  if {[dict exists $followers $inst]} {
    lappend members [dict get $followers $inst]
  }
  if {$inst in $segment_flops} {
    lappend segment_units [list $x $y $members]
  } else {
    lappend units [list $x $y $members]
  }
}

# chains by location
# The core is cut into as many vertical strips as chains, with equal
# numbers of flops. Each chain runs up the left half of its strip and back
# down the right half, row band by row band, so it starts and ends near its
# ports on the spine edge.
set units [lsort -real -index 0 $units]
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set unit_count [llength $units]

# segment of the other clock
# The segment goes into the middle of the chain whose strip holds the mean
# of its flops, and that strip takes fewer flops of its own to keep the
# chains even. A latch on the clock of the flop before it leads in, and one
# on the segment's own clock leads out, so each crossing has half a tester
# period of hold margin.
set segment {}
set segment_chain -1
set sizes [lrepeat $chain_count 0]
if {[llength $segment_units] > 0} {
  set xs [lmap unit $segment_units {lindex $unit 0}]
  set segment_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set segment_chain [expr {$chain_count - 1}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $unit_count / $chain_count - 1}]
    if {[lindex $units $last 0] >= $segment_x} {
      set segment_chain $chain
      break
    }
  }
  set keyed {}
  foreach unit $segment_units {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [lindex $unit 2]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  foreach item $keyed {
    lappend segment {*}[lindex $item 2]
  }
}
set per_chain [expr {double($unit_count + [llength $segment]) / $chain_count}]
set boundaries {0}
set taken 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set taken [expr {$taken + $per_chain - ($chain == $segment_chain ? [llength $segment] : 0)}]
  lappend boundaries [expr {min($unit_count, round($taken))}]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $units [lindex $boundaries $chain] [expr {[lindex $boundaries [expr {$chain + 1}]] - 1}]]
  set split [expr {[llength $strip] / 2}]
  set legs {}
  foreach leg [list [lrange $strip 0 $split-1] [lrange $strip $split end]] direction {1 -1} {
    set keyed {}
    foreach unit $leg {
      lassign $unit x y
      set band [expr {int($y / $band_height)}]
      set across [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $band}] [expr {$direction * $across}] $unit]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    foreach item $keyed {
      lappend legs {*}[lindex $item 2 2]
    }
  }
  lappend chains $legs
}

# chain ends
# scan_out shows the last flop of its chain, so where SCAN_CHAIN_END_RESETS
# names the registers that carry the core reset (their QN low while it is
# asserted), each chain ends on a flop that the reset alone makes known: with
# those QN pins, scan_en and scan_mode held low, the flop's D input must take a
# constant through the Liberty functions of its fan-in, every other register,
# port and macro output being unknown. Its fan-in up to the registers must
# also reach no macro, so that after a reset of the APB side alone it takes
# no unknown SRAM read data or tile output either. The last such flop in the
# chain's order moves to its end; the others keep their order.
if {[info exists ::env(SCAN_CHAIN_END_RESETS)] && $::env(SCAN_CHAIN_END_RESETS) ne ""} {
  set held {}
  foreach pattern $::env(SCAN_CHAIN_END_RESETS) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
        lappend held [sta::find_pin "[$inst getName]/QN"] 0
      }
    }
  }
  if {[llength $held] == 0} {
    utl::error FLW 25 "no reset register matches SCAN_CHAIN_END_RESETS"
  }
  foreach port [get_ports -quiet {scan_en scan_mode}] {
    lappend held [sta::get_port_pin $port] 0
  }
  set already {}
  foreach {pin value} $held {
    if {[sta::pin_case_logic_value $pin] ne "X"} {
      lappend already $pin
      continue
    }
    set_case_analysis $value $pin
  }

  # fan-in of a flop's D input up to registers, ports and macros; 1 if it
  # reaches no macro within the limit
  proc macro_free {iterm limit} {
    set seen {}
    set todo [list $iterm]
    while {[llength $todo]} {
      set todo [lassign $todo current]
      set net [$current getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[dict size $seen] > $limit} {
          return 0
        }
        if {[$inst isBlock]} {
          return 0
        }
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend todo $input
          }
        }
      }
    }
    return 1
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set end -1
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {[dict exists $followers $inst] || $inst in [dict values $followers]} continue
      set d [$inst findITerm D]
      if {$d eq "NULL"} continue
      set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
      if {$value in {0 1} && [macro_free $d 2000]} {
        set end $index
        break
      }
    }
    if {$end < 0} {
      utl::error FLW 26 "scan strip $chain has no flop that the core reset makes known"
    }
    set inst [lindex $members $end]
    lset chains $chain [list {*}[lreplace $members $end $end] $inst]
    utl::info FLW 27 "scan strip $chain ends on [$inst getName], moved from [expr {[llength $members] - 1 - $end}] flops before the end"
  }

  foreach {pin value} $held {
    if {$pin ni $already} {
      unset_case_analysis $pin
    }
  }
}

# chain starts
# In a tile each chain starts at its scan_in port. At the top the source
# already runs each chain through a tile and ends it on a lockup latch that
# drives scan_out, so the top's own flops follow that latch, and the chains
# go to the strips in the order of those latches from west to east.
set starts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists ::env(SCAN_CHAIN_START)] || $::env(SCAN_CHAIN_START) eq "port"} {
    lappend starts [list $chain [port_net "scan_in\[$chain\]"] $chain]
    continue
  }
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || ![string match DLL* [[$driver getMaster] getName]]} {
    utl::error FLW 23 "scan_out\[$chain\] is not driven by a lockup latch"
  }
  lassign [centre $driver] x y
  lappend starts [list $x $net $chain]
}
set starts [lsort -real -index 0 $starts]

proc lockup {name clock_net data_net beside} {
  global block
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  $latch setLocation [[$beside getBBox] xMin] [[$beside getBBox] yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set members [lindex $chains $strip]
  lassign [lindex $starts $strip] - net chain
  if {$segment ne "" && $strip == $segment_chain} {
    set half [expr {[llength $members] / 2}]
    while {[dict exists $followers [lindex $members $half-1]]} {
      incr half
    }
    set previous [lindex $members $half-1]
    set members [list {*}[lrange $members 0 $half-1] lockup_in {*}$segment lockup_out {*}[lrange $members $half end]]
  }
  foreach inst $members {
    if {$inst eq "lockup_in"} {
      set net [lockup scan_lockup_in [[$previous findITerm CLK] getNet] $net $previous]
      puts $chain_file "$chain scan_lockup_in"
      continue
    } elseif {$inst eq "lockup_out"} {
      set net [lockup scan_lockup_out [[$previous findITerm CLK] getNet] $net $previous]
      puts $chain_file "$chain scan_lockup_out"
      continue
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set previous $inst
    puts $chain_file "$chain [$inst getName]"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    } else {
      # The exit latch's net keeps the port's name once the port moves on,
      # and a netlist written from the layout would join the two again.
      $old_net rename "scan_exit_$chain"
    }
  }
  utl::info FLW 20 "scan chain $chain: [llength [lsearch -all -not -glob $members lockup_*]] flops"
}
close $chain_file

# scan enable tree
# Leaf buffers each drive the enable pins in one cell of a grid over the
# core, about 32 apiece, and branch buffers drive the leaves of a coarser
# grid. The buffers are dont_touch, as the timing-driven placement would
# otherwise take them out again.
set enable_net [port_net scan_en]
set loads [lmap iterm [$enable_net getITerms] {set iterm}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

proc grid_groups {items cells} {
  global core_left core_bottom core_width core_height
  set groups {}
  foreach item $items {
    lassign [centre [$item getInst]] x y
    set column [expr {min($cells - 1, int(($x - $core_left) / $core_width * $cells))}]
    set row [expr {min($cells - 1, int(($y - $core_bottom) / $core_height * $cells))}]
    dict lappend groups "$column $row" $item
  }
  return [dict values $groups]
}

proc drive_group {members master name source} {
  global block dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($sum_x / [llength $members] * $dbu)}] [expr {int($sum_y / [llength $members] * $dbu)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set leaf_cells [expr {int(ceil(sqrt([llength $loads] / 32.0)))}]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set leaf_inputs {}
set index 0
foreach group [grid_groups $loads $leaf_cells] {
  lappend leaf_inputs [drive_group $group $leaf_master scan_en_leaf_$index $enable_net]
  incr index
}
set branch_cells [expr {int(ceil(sqrt($leaf_cells)))}]
set index 0
foreach group [grid_groups $leaf_inputs $branch_cells] {
  drive_group $group $branch_master scan_en_branch_$index $enable_net
  incr index
}
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 21 "scan enable: [llength $loads] pins under [llength $leaf_inputs] leaf and $index branch buffers"
