global die_width
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / $dbu}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set edge $::env(CUBE_EDGE)
set chains $::env(SCAN_CHAINS)

proc ports {pattern} {
  set names [lmap port [get_ports -quiet $pattern] {get_name $port}]
  lsort -dictionary $names
}

proc bit {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

# Spreads pins evenly over a stretch of one die edge, the layers taken in turn.
proc place_along {names side begin end layers} {
  global die_width
  set step [expr {($end - $begin) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$begin + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      bottom { set location [list $position 0] }
      left { set location [list 0 $position] }
      right { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# spine edge controls
# The sequencer and the root clock gate sit at the middle of the spine edge,
# so the control pins gather there with the clock in the centre.
set controls {}
foreach pattern {rst pos_row pos_col* radius* start done ld_valid ld_ready ld_last
                 res_valid res_ready res_index* face_s_i_valid face_s_i_kind*
                 face_s_o_valid face_s_o_kind* scan_en scan_mode} {
  lappend controls {*}[ports $pattern]
}
set half [expr {[llength $controls] / 2}]
set controls [concat [lrange $controls 0 $half-1] clk [lrange $controls $half end]]
set middle [expr {$die_width / 2}]
set window [expr {0.24 * [llength $controls]}]
place_along $controls bottom [expr {$middle - $window / 2}] [expr {$middle + $window / 2}] M5

# spine edge columns
# Load, result and spine-face bits run to the site column of their x, with
# each scan chain's ports in the column band that it serves.
set column_width [expr {($core_right - $core_left) / $edge}]
for {set x 0} {$x < $edge} {incr x} {
  set names {}
  foreach load [ports ld_data*] {
    if {[bit $load] % $edge != $x} continue
    lappend names $load [regsub ld_data $load res_data]
  }
  foreach face [ports face_s_i_data*] {
    if {[bit $face] % $edge != $x} continue
    lappend names $face [regsub face_s_i $face face_s_o]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain * $edge / $chains == $x} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set begin [expr {$core_left + $x * $column_width}]
  set end [expr {$begin + $column_width}]
  if {$end > $middle - $window / 2 && $begin < $middle} {
    set end [expr {$middle - $window / 2}]
  }
  if {$begin < $middle + $window / 2 && $end > $middle} {
    set begin [expr {$middle + $window / 2}]
  }
  place_along $names bottom $begin $end M5
}

# east and west faces
# Bit t*L + y of a face belongs to array row y, so each bit leaves at the
# height of its row. Valid and kind go in row 0, nearest the sequencer.
set row_height [expr {($core_top - $core_bottom) / $edge}]
foreach {side face} {right e left w} {
  for {set y 0} {$y < $edge} {incr y} {
    set names {}
    if {$y == 0} {
      lappend names {*}[ports face_${face}_i_valid] {*}[ports face_${face}_o_valid]
      foreach kind [ports face_${face}_i_kind*] {
        lappend names $kind [regsub _i_ $kind _o_]
      }
    }
    foreach bit_in [ports face_${face}_i_data*] {
      if {[bit $bit_in] % $edge != $y} continue
      lappend names $bit_in [regsub _i_ $bit_in _o_]
    }
    set begin [expr {$core_bottom + $y * $row_height}]
    place_along $names $side $begin [expr {$begin + $row_height}] M6
  }
}

# ports left over
if {![all_pins_placed]} {
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
  }
  utl::error FLW 1 "ports without a place on the tile's edges: $loose"
}
