# designed clock tree of the top
# The stock builder has clocked the registers and clock gates from the clk
# port. Here a trunk is put between the port and that tree, from the north
# edge down the central channel to the spine, where it splits into the stock
# tree's root, an H-tree to the eight tile clock pins and, behind the
# always-enabled clock gate, a matched tree to the 22 SRAM clock pins. Each
# branch is then padded so that the tiles' registers and the SRAMs are
# clocked with the top's registers.
source [file join [file dirname [info script]] geometry.tcl]

set ::clock_block $block
set ::clock_dbu $dbu
set ::clock_count 0
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc clock_buffer {master x y input {prefix htree}} {
  set name "${prefix}_$::clock_count"
  incr ::clock_count
  set inst [odb::dbInst_create $::clock_block $master $name]
  set net [odb::dbNet_create $::clock_block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
  set ::last_buffer $inst
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  list [expr {$x / $::clock_dbu}] [expr {$y / $::clock_dbu}]
}

# A buffer in front of a sink pin, placed beside it, and its count in front
# of the same pin.
proc pad_sink {iterm {offset 1.0}} {
  lassign [pin_xy $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  set out [clock_buffer $::pad_master [expr {$x + $offset}] $y $net clkpad]
  $iterm connect $out
}

proc late_arrival {iterm} {
  set pin [get_pins [$iterm getName /]]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    utl::error FLW 50 "no clock arrival at [$iterm getName /]"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# trunk down the central channel
set port_net [[$block findBTerm clk] getNet]
set stock_roots [$port_net getITerms]
if {[llength $stock_roots] != 1} {
  utl::error FLW 49 "the clk port drives [llength $stock_roots] pins after the tree, not the stock tree's root alone"
}
foreach iterm $stock_roots {
  $iterm disconnect
}
lassign $central_channel channel_west channel_east
set trunk_x [expr {($channel_west + $channel_east) / 2}]
set spine_y [expr {($band_top + $north_row) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {[$port_box yMin] / $dbu}]
set net [clock_buffer $trunk_master $trunk_x [expr {$port_y - 4.0}] $port_net]
set spine_net [clock_buffer $trunk_master $trunk_x $spine_y $net]

# stock tree under the spine, padded at its own root
foreach iterm $stock_roots {
  $iterm connect $spine_net
}
set register_input [lindex $stock_roots 0]

# H-tree to the tile clock pins: one arm for each half of the rows, one
# branch for each column, a driver for the north tile and a repeater through
# the SRAM band, in a pin channel or an island, for the south tile
set tiles {}
set sram_pins {}
foreach iterm $::macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "rgd_tile"} {
    lappend tiles $iterm
  } else {
    lappend sram_pins $iterm
  }
}
if {[llength $tiles] != 8 || [llength $sram_pins] != 22} {
  utl::error FLW 51 "expected 8 tile and 22 SRAM clock pins, found [llength $tiles] and [llength $sram_pins]"
}
set columns [dict create]
foreach iterm $tiles {
  lassign [pin_xy $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
}
set column_xs [lsort -real [dict keys $columns]]
set island_west [expr {$middle_left + $small_width}]
set island_east [expr {$middle_right - $small_width}]
set passes [list [list [expr {$island_west + 3.0}] [expr {$dmap_x - 3.0}]] \
                 [list [expr {$dmap_x + $small_width + 3.0}] [expr {$island_east - 3.0}]]]
foreach box $pin_channels {
  set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  lappend passes [list $middle $middle]
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set htree_root [clock_buffer $trunk_master $trunk_x [expr {$spine_y - 2.0}] $spine_net]
set htree_input [$::last_buffer findITerm A]
foreach half {0 1} {
  set xs [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]]
  set arm [clock_buffer $trunk_master [mean $xs] $spine_y $htree_root]
  foreach x $xs {
    set branch [clock_buffer $branch_master $x $spine_y $arm]
    foreach iterm [dict get $columns $x] {
      lassign [pin_xy $iterm] - y
      if {$y > $band_top} {
        $iterm connect [clock_buffer $leaf_master $x [expr {$y - 3.0}] $branch]
        continue
      }
      # the pass nearest to the column: a pin channel, or inside an island
      set pass_x $x
      set best Inf
      foreach {west east} [concat {*}$passes] {
        set candidate [expr {min(max($x, $west), $east)}]
        if {abs($candidate - $x) < $best} {
          set best [expr {abs($candidate - $x)}]
          set pass_x $candidate
        }
      }
      set repeater [clock_buffer $branch_master $pass_x $band_middle $branch]
      $iterm connect [clock_buffer $leaf_master $x [expr {$y + 3.0}] $repeater]
    }
  }
}

# SRAM tree behind the always-enabled gate: a leaf driver for each pin
# channel, and for each row of pins in each island, under a binary tree
# along the north logic band
set gate [$block findInst u_clk_rst.u_gate_always.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 52 "no always-enabled clock gate u_clk_rst.u_gate_always.u_icg"
}
set always_net [[$gate findITerm GCLK] getNet]
set groups [dict create]
foreach iterm $sram_pins {
  lassign [pin_xy $iterm] x y
  set key ""
  foreach box $pin_channels {
    if {$x > [lindex $box 0] - 0.5 && $x < [lindex $box 2] + 0.5} {
      set key "channel [format %.2f [lindex $box 0]]"
    }
  }
  if {$key eq ""} {
    set key "island [expr {$x < $dmap_x + $small_width / 2 ? "west" : "east"}] [expr {$y > $band_middle ? "north" : "south"}]"
  }
  dict lappend groups $key $iterm
}
set leaves {}
dict for {key pins} $groups {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [mean $xs]
  if {[string match island* $key]} {
    set x [expr {min(max($x, $island_west + 3.0), $island_east - 3.0)}]
    if {[string match "*west*" $key]} {
      set x [expr {min($x, $dmap_x - 3.0)}]
    } else {
      set x [expr {max($x, $dmap_x + $small_width + 3.0)}]
    }
  }
  lappend leaves [list $x [mean $ys] $pins]
}
set leaves [lsort -real -index 0 $leaves]

proc sram_leaf {input leaf master} {
  lassign $leaf x y pins
  set net [clock_buffer $master $x $y $input]
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend ::sram_leaves [list [$::last_buffer findITerm A] $pins]
}

set ::sram_leaves {}
lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
set always_sinks {}
foreach iterm [$always_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend always_sinks $iterm
  }
}
set sram_root [clock_buffer $trunk_master $gate_x $gate_y $always_net]
set sram_input [$::last_buffer findITerm A]
set half [expr {[llength $leaves] / 2}]
foreach side [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
  set xs {}
  foreach leaf $side {
    lappend xs [lindex $leaf 0]
  }
  set arm [clock_buffer $trunk_master [mean $xs] $spine_y $sram_root]
  foreach leaf $side {
    sram_leaf $arm $leaf $leaf_master
  }
}
utl::info FLW 53 "clock trunk of 2 buffers, H-tree to [llength $tiles] tile pins, [llength $leaves] SRAM leaf drivers"

# matching
# Arrivals are the slow corner's late ones. The tiles' registers sit the
# tile's own insertion behind its clock pin: the mean of the earliest and
# latest clock tree path of its timing model, with the late derate. A tile branch that comes out late
# delays the stock tree instead.
set tile_lib [lsearch -inline $::env(ADDITIONAL_LIBS) *rgd_tile_slow.lib]
set stream [open $tile_lib]
set text [read $stream]
close $stream
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text - earliest] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text - latest]} {
  utl::error FLW 54 "no clock tree paths in $tile_lib"
}
set tile_insertion [expr {1.05 * ($earliest + $latest) / 2}]

proc register_mean {} {
  set values {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {$ref eq "rgd_tile" || [string match fakeram* $ref]} continue
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    utl::error FLW 55 "no timed register on clk"
  }
  mean $values
}

proc pads {count iterm} {
  for {set i 0} {$i < $count} {incr i} {
    pad_sink $iterm
  }
  return $count
}

proc arrivals {iterms} {
  set values {}
  foreach iterm $iterms {
    lappend values [late_arrival $iterm]
  }
  return $values
}

proc steps {delay} {
  expr {int(floor($delay / $::pad_delay + 0.5))}
}

# one pad's delay, from the earliest tile pin, which needs it anyway
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_arrivals [arrivals $tiles]
set earliest [lindex [lsort -real -index 1 [lmap iterm $tiles arrival $tile_arrivals {list $iterm $arrival}]] 0 0]
set before [late_arrival $earliest]
pad_sink $earliest
estimate_parasitics -placement
set ::pad_delay [expr {[late_arrival $earliest] - $before}]
utl::info FLW 61 [format "a pad adds %.1f ps" $::pad_delay]

# The SRAMs hang from the always-enabled gate. Where they come out late, the
# gate's clock is taken one level higher up the stock tree, and the gate's
# own registers are padded back by what that gained.
set gate_clock [$gate findITerm CLK]
for {set level 0} {$level < 3} {incr level} {
  estimate_parasitics -placement
  set registers [register_mean]
  set srams [mean [arrivals $sram_pins]]
  utl::info FLW 56 [format "registers %.1f ps, SRAM pins %.1f ps on average" $registers $srams]
  if {$srams - $registers < $::pad_delay / 2} break
  set driver [[$gate_clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set before [late_arrival $gate_clock]
  $gate_clock disconnect
  $gate_clock connect [[[$driver getInst] findITerm A] getNet]
  estimate_parasitics -placement
  set gained [expr {$before - [late_arrival $gate_clock]}]
  foreach iterm $always_sinks {
    pads [steps $gained] $iterm
  }
  utl::info FLW 57 [format "always-enabled gate clocked %.1f ps earlier" $gained]
}

# Each branch gets what all its sinks lack at its root and the rest in front
# of each sink.
proc match {root sinks arrivals target} {
  set counts {}
  foreach arrival $arrivals {
    lappend counts [steps [expr {$target - $arrival}]]
  }
  set common [tcl::mathfunc::min {*}$counts]
  if {$common < 0} {
    set common 0
  }
  set added [pads $common $root]
  foreach iterm $sinks count $counts {
    incr added [pads [expr {$count - $common}] $iterm]
  }
  return $added
}

set sram_sinks {}
foreach leaf $::sram_leaves {
  lappend sram_sinks [lindex $leaf 0]
}
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set registers [register_mean]
  set tile_target [expr {$registers - $tile_insertion}]
  set tile_arrivals [arrivals $tiles]
  set sram_arrivals [arrivals $sram_pins]
  utl::info FLW 58 [format "pass %d: registers %.1f ps, tile pins %.1f to %.1f ps (target %.1f), SRAM pins %.1f to %.1f ps" \
    $pass $registers [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $tile_target \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  set late [steps [expr {[tcl::mathfunc::max {*}$tile_arrivals] - $tile_target}]]
  if {$late > 0} {
    pads $late $register_input
    continue
  }
  set added [match $htree_input $tiles $tile_arrivals $tile_target]
  set leaf_arrivals {}
  foreach leaf $::sram_leaves {
    lappend leaf_arrivals [mean [arrivals [lindex $leaf 1]]]
  }
  incr added [match $sram_input $sram_sinks $leaf_arrivals $registers]
  if {$added == 0} break
}
if {[mean $sram_arrivals] - $registers > $::pad_delay} {
  utl::warn FLW 59 [format "SRAM pins %.1f ps after the registers' mean" [expr {[mean $sram_arrivals] - $registers}]]
}
utl::info FLW 60 "$::clock_count buffers in the designed tree and its pads"
