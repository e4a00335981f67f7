read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M9]

# Bumps alternate VDD and VSS at 50 um in both directions, in an array
# centred on the die. Each bump feeds the grid where its 16 um pad lies over
# M9 straps of its own net, one point a strap.
set pitch 50.0
set pad 16.0
set columns [expr {int([$die dx] / $dbu / $pitch)}]
set rows [expr {int([$die dy] / $dbu / $pitch)}]
set x0 [expr {([$die dx] / $dbu - $columns * $pitch) / 2}]
set y0 [expr {([$die dy] / $dbu - $rows * $pitch) / 2}]

foreach net {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
      }
    }
  }
  set points {}
  for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $rows} {incr j} {
      if {($i + $j) % 2 != $parity} continue
      set x [expr {$x0 + $i * $pitch}]
      set y [expr {$y0 + $j * $pitch}]
      foreach strap [lsort -unique -real -index 0 $straps] {
        lassign $strap left right
        set centre [expr {($left + $right) / 2}]
        if {abs($centre - $x) <= $pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $y]
        }
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
