source [file join [file dirname [info script]] .. common spare_cells.tcl]

set core [$::spare_block getCoreArea]
set dbu [$::spare_block getDbUnitsPerMicron]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# full groups on an 18 um grid, clocked from the always-enabled gate
set always [spare_clock_net u_always_gate.u_icg]
foreach row {-27 -9 9 27} {
  foreach column {-27 -9 9 27} {
    spare_full_group [expr {$core_x + $column}] [expr {$core_y + $row}] $always
  }
}

# a gate-only group at each column of the match array
for {set x 0} {$x < $::env(CUBE_EDGE)} {incr x} {
  for {set y 0} {$y < $::env(CUBE_EDGE)} {incr y} {
    spare_gate_group {*}[spare_centroid "u_array.g_x\\\[$x\\\].g_y\\\[$y\\\].u_column."]
  }
}
spare_report
