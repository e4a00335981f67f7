source [file join [file dirname [info script]] geometry.tcl]

set layer [[ord::get_db_tech] findLayer M7]
set edge [[$block getDieArea] yMax]

# The clock enters at the middle of the central channel, on the M7 track
# nearest to it that keeps a wide wire's spacing from every strap.
set margin [expr {0.072 * $dbu + [$layer getWidth] / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
}
lassign $central_channel channel_west channel_east
set middle [expr {($channel_west + $channel_east) / 2 * $dbu}]
set clock_x {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < $channel_west * $dbu || $x > $channel_east * $dbu} continue
  set clear 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear && ($clock_x eq "" || abs($x - $middle) < abs($clock_x - $middle))} {
    set clock_x $x
  }
}
set length 0.3
place_pin -pin_name clk -layer M7 \
  -location [list [expr {$clock_x / $dbu}] [expr {$edge / $dbu - $length / 2}]] \
  -pin_size [list [expr {[$layer getWidth] / $dbu}] $length]

# The other ports go on the north edge above the central channel and the
# two tiles beside it, where the pin placer orders them by the first
# placement, so that no bus crosses another on its way to its registers.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend ports [$bterm getName]
  }
}
set west [lindex [dict get $slots "tile 5"] 0]
set east [expr {[lindex [dict get $slots "tile 6"] 0] + $tile_width}]
set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $west $east]
