source [file join [file dirname [info script]] geometry.tcl]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The channels between tiles keep no rows, up to the rows' halo beyond the
# tiles' ends, so they carry wires only. Port buffers legalized at the top
# of the central channel had pulled every port net sideways along the north
# edge.
set reach [expr {$::env(MACRO_ROWS_HALO_Y) + $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $tile_channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 * $dbu && [$box xMax] <= $x1 * $dbu
        && [$box yMax] > ($y0 - $reach) * $dbu && [$box yMin] < ($y1 + $reach) * $dbu} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
