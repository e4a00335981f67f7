set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area
# Flops count at the area of the scan flop that replaces them after the
# floorplan, so the starting utilization holds once scan is in.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# near-square core and die
set core_area [expr {$cell_area * 100.0 / $::env(START_UTILIZATION)}]
set rows [expr {int(round(sqrt($core_area) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "cell area %.1f um2, core %d rows of %d sites (%.3f x %.3f um) at %s%%" \
  $cell_area $rows $sites $core_width $core_height $::env(START_UTILIZATION)]
