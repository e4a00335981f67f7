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

# The other ports keep release 1.2's shapes on the north edge. There the pin
# placer had ordered them by a first placement, so that no bus crosses
# another on its way to its registers.
set stream [open [file join [file dirname [info script]] port_places.txt]]
set places [dict create]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  dict set places [lindex $line 0] [lrange $line 1 end]
}
close $stream
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {![dict exists $places $name]} {
    utl::error FLW 80 "no place for port $name in port_places.txt"
  }
  lassign [dict get $places $name] layer_name x0 y0 x1 y1
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  dict unset places $name
}
if {[dict size $places]} {
  utl::error FLW 81 "port_places.txt places [dict size $places] ports the top does not have, such as [lindex [dict keys $places] 0]"
}
