# SRAM clock pins onto the register tree
# Each pin is fed from the leaf net of its own clock that has the register
# nearest to the pin, so the SRAM is clocked with the registers around it.
# A strong buffer beside that register drives the wire to the pin, with one
# more every 30 um, so a far SRAM keeps a sharp edge.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set spacing [expr {30 * $dbu}]
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] - root]} {
    dict lappend leaves $root $net
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set inst [$pin getInst]
  lassign [$pin getAvgXY] - pin_x pin_y
  set source [$block findNet $root]
  set best Inf
  set from_x $pin_x
  set from_y $pin_y
  foreach net [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set source $net
        set from_x $x
        set from_y $y
      }
    }
  }
  if {$best == Inf} {
    utl::warn FLW 32 "no leaf of $root for [$inst getName]; its buffer hangs on the root net"
    set best 0
  }
  set stages [expr {1 + int($best / $spacing)}]
  set base "sram_clkbuf_[string map {. _} [$inst getName]]"
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $buffer_master "${base}_$stage"]
    set net [odb::dbNet_create $block "${base}_${stage}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($from_x + $share * ($pin_x - $from_x))}] [expr {int($from_y + $share * ($pin_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $pin connect $source
  utl::info FLW 33 "[$inst getName] on [[[[$block findInst ${base}_0] findITerm A] getNet] getName], register [format %.1f [expr {$best / $dbu}]] um from its pin, $stages buffers"
}
