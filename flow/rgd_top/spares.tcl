source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]

# no spare at an SRAM pin edge or in a pin channel
set pin_edge_keepout 4.0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set pins_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x
    if {!$found} continue
    set pins_x [expr {$pins_x + $x}]
    incr count
  }
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  set bottom [expr {[$box yMin] / $dbu - $pin_edge_keepout}]
  set top [expr {[$box yMax] / $dbu + $pin_edge_keepout}]
  if {$count && $pins_x / $count / $dbu < ($left + $right) / 2} {
    spare_keep_out [expr {$left - $pin_edge_keepout}] $bottom $left $top
  } else {
    spare_keep_out $right $bottom [expr {$right + $pin_edge_keepout}] $top
  }
}
foreach channel $pin_channels {
  spare_keep_out {*}$channel
}

# full groups about 25 um apart along the middle of each logic band
set always [spare_clock_net u_clk_rst.u_gate_always.u_icg]
lassign $core core_west - core_east
set columns [expr {round(($core_east - $core_west) / 25.0)}]
set pitch [expr {($core_east - $core_west) / $columns}]
set south_band [expr {($south_row + $tile_height + $band_bottom) / 2}]
set north_band [expr {($band_top + $north_row) / 2}]
foreach y [list $south_band $north_band] {
  for {set column 0} {$column < $columns} {incr column} {
    spare_full_group [expr {$core_west + ($column + 0.5) * $pitch}] $y $always
  }
}

# the central island: full groups about 25 um apart down its middle, and
# gate-only groups about 12 um apart on both sides of them
set islands [list [list [expr {$middle_left + $small_width}] $dmap_x] \
                  [list [expr {$dmap_x + $small_width}] [expr {$middle_right - $small_width}]]]
set island_height [expr {$band_top - $band_bottom}]
set full_rows [expr {round($island_height / 25.0)}]
set gate_rows [expr {round($island_height / 12.0)}]
foreach island $islands {
  set middle [expr {([lindex $island 0] + [lindex $island 1]) / 2}]
  for {set row 0} {$row < $full_rows} {incr row} {
    spare_full_group $middle [expr {$band_bottom + ($row + 0.5) * $island_height / $full_rows}] $always
  }
  for {set row 0} {$row < $gate_rows} {incr row} {
    set y [expr {$band_bottom + ($row + 0.5) * $island_height / $gate_rows}]
    spare_gate_group [expr {$middle - 6.0}] $y
    spare_gate_group [expr {$middle + 6.0}] $y
  }
}

# one full group on pclk beside the APB interface
set pclk [[$block findBTerm pclk] getNet]
spare_full_group {*}[spare_centroid u_apb_if.] $pclk
spare_report
