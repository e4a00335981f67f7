set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [$core yMin]} {
    set orientation [$row getOrient]
    set site [$row getSite]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc blocked {left bottom right top} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      return 1
    }
  }
  return 0
}

# root gates
# The always-enabled gate and the root gate sit side by side in the bottom row,
# straddling the clock pin, so that both branches start from the same point.
# Each slides outward past any tap cell in its way.
set gates [list u_always_gate.u_icg -1 u_root_gate.u_icg 1]
foreach {name direction} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 21 "no clock gate $name"
  }
  set width [[$inst getMaster] getWidth]
  set bottom [$core yMin]
  set top [expr {$bottom + $row_height}]
  set sites [expr {round(($clock_x - [$core xMin]) / double($site_width))}]
  set left [expr {[$core xMin] + $sites * $site_width}]
  if {$direction < 0} {
    set left [expr {$left - $width}]
  }
  while {[blocked $left $bottom [expr {$left + $width}] $top]} {
    incr left [expr {$direction * $site_width}]
  }
  place_inst -name $name -location [list [expr {$left / $dbu}] [expr {$bottom / $dbu}]] -orientation $orientation -status FIRM
}

detailed_placement
