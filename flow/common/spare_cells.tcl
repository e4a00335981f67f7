# spare groups for metal-only ECOs
# A level's own script gives the places and calls spare_full_group and
# spare_gate_group after global placement. Each group is placed legally and
# fixed, so that detailed placement legalizes the logic around it. Every
# input is tied low by the group's own tie cell, and outputs stay open.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_gates {
  inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L nand_0 NAND2x1_ASAP7_75t_L nor_0 NOR2x1_ASAP7_75t_L
  aoi_0 AOI22x1_ASAP7_75t_L oai_0 OAI22x1_ASAP7_75t_L xor_0 XOR2x1_ASAP7_75t_L buf_0 BUFx2_ASAP7_75t_L
}
set ::spare_gate_only {
  inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L nand_0 NAND2x1_ASAP7_75t_L nor_0 NOR2x1_ASAP7_75t_L
  aoi_0 AOI22x1_ASAP7_75t_L oai_0 OAI22x1_ASAP7_75t_L
}
set ::spare_tie TIELOx1_ASAP7_75t_R
set ::spare_flop SDFHx1_ASAP7_75t_R
set ::spare_clock_gate ICGx1_ASAP7_75t_R
set ::spare_keepouts {}
set ::spare_counts [dict create full 0 gate 0]

# rows by their lower edge, with the spans that rows cover there and what is
# already fixed in them
set ::spare_rows [dict create]
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans {}
  if {[dict exists $::spare_rows $y]} {
    set spans [lindex [dict get $::spare_rows $y] 2]
  }
  lappend spans [list [$box xMin] [$box xMax]]
  dict set ::spare_rows $y [list [$row getOrient] [[$row getSite] getWidth] $spans {}]
}
set ::spare_row_height [expr {[[[lindex [$::spare_block getRows] 0] getSite] getHeight]}]

proc spare_occupy {left bottom right top} {
  dict for {y row} $::spare_rows {
    if {$y >= $top || $y + $::spare_row_height <= $bottom} continue
    lassign $row orient site spans used
    lappend used [list $left $right]
    dict set ::spare_rows $y [list $orient $site $spans $used]
  }
}

foreach inst [$::spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$::spare_block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# areas a level keeps free of spares, um
proc spare_keep_out {left bottom right top} {
  lappend ::spare_keepouts [lmap value [list $left $bottom $right $top] {expr {round($value * $::spare_dbu)}}]
}

proc spare_free {y left right} {
  if {![dict exists $::spare_rows $y]} {
    return 0
  }
  lassign [dict get $::spare_rows $y] orient site spans used
  set inside 0
  foreach span $spans {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach span $used {
    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
      return 0
    }
  }
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $y + $::spare_row_height && $y1 > $y} {
      return 0
    }
  }
  return 1
}

# The nearest legal place for a block of rows of the given widths, searched
# outward from the target in site steps and row steps.
proc spare_find {x y widths} {
  set dbu $::spare_dbu
  set height $::spare_row_height
  set rows [lsort -integer [dict keys $::spare_rows]]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set width [tcl::mathfunc::max {*}$widths]
  set best ""
  set best_distance Inf
  foreach row_y $rows {
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy >= $best_distance || $dy > 20 * $dbu} continue
    lassign [dict get $::spare_rows $row_y] orient site spans
    set origin [lindex $spans 0 0]
    set start [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site < 20 * $dbu} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set distance [expr {$dy + abs($left + $width / 2 - $target_x)}]
        if {$distance >= $best_distance} continue
        set fits 1
        for {set index 0} {$index < [llength $widths]} {incr index} {
          set row [expr {$row_y + $index * $height}]
          if {![spare_free $row $left [expr {$left + [lindex $widths $index]}]]} {
            set fits 0
            break
          }
        }
        if {$fits} {
          set best [list $left $row_y]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 [format "no room for a spare group near (%.1f, %.1f) um" $x $y]
  }
  return $best
}

proc spare_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

proc spare_inst {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 71 "no LEF view of $master"
  }
  odb::dbInst_create $::spare_block $cell $name
}

# cells left to right along one row, fixed there
proc spare_place_row {insts left y} {
  set orient [lindex [dict get $::spare_rows $y] 0]
  set x $left
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [[$inst getMaster] getWidth]
  }
  spare_occupy $left $y $x [expr {$y + $::spare_row_height}]
}

proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

proc spare_gates {prefix list net} {
  set insts {}
  foreach {kind master} $list {
    set inst [spare_inst ${prefix}_$kind $master]
    spare_tie_inputs $inst $net
    $inst setDoNotTouch 1
    lappend insts $inst
  }
  return $insts
}

proc spare_tie {prefix} {
  set tie [spare_inst ${prefix}_tie $::spare_tie]
  set net [odb::dbNet_create $::spare_block ${prefix}_lo]
  [$tie findITerm L] connect $net
  list $tie $net
}

# eight gates and a tie cell in one row; two scan flops behind their own
# clock gate in the row above, the gate clocked from the given net
proc spare_full_group {x y clock_net} {
  set index [dict get $::spare_counts full]
  dict incr ::spare_counts full
  set prefix spare_full_$index
  set gate_masters [concat $::spare_tie [dict values $::spare_gates]]
  set clock_masters [list $::spare_clock_gate $::spare_flop $::spare_flop]
  lassign [spare_find $x $y [list [spare_width $gate_masters] [spare_width $clock_masters]]] left bottom

  lassign [spare_tie $prefix] tie low
  set gates [spare_gates $prefix $::spare_gates $low]
  spare_place_row [concat [list $tie] $gates] $left $bottom

  set clock_gate [spare_inst ${prefix}_icg $::spare_clock_gate]
  [$clock_gate findITerm ENA] connect $low
  [$clock_gate findITerm SE] connect $low
  [$clock_gate findITerm CLK] connect $clock_net
  set gated [odb::dbNet_create $::spare_block ${prefix}_gclk]
  $gated setSigType CLOCK
  [$clock_gate findITerm GCLK] connect $gated
  set row [list $clock_gate]
  foreach flop {flop_0 flop_1} {
    set inst [spare_inst ${prefix}_$flop $::spare_flop]
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $low
    }
    [$inst findITerm CLK] connect $gated
    lappend row $inst
  }
  spare_place_row $row $left [expr {$bottom + $::spare_row_height}]

  # The tie net is dont_touch, or repair would give the free flops and clock
  # gate tie cells of their own.
  $low setDoNotTouch 1
}

# six gates and a tie cell in one row
proc spare_gate_group {x y} {
  set index [dict get $::spare_counts gate]
  dict incr ::spare_counts gate
  set prefix spare_gate_$index
  set masters [concat $::spare_tie [dict values $::spare_gate_only]]
  lassign [spare_find $x $y [list [spare_width $masters]]] left bottom
  lassign [spare_tie $prefix] tie low
  spare_place_row [concat [list $tie] [spare_gates $prefix $::spare_gate_only $low]] $left $bottom
  $low setDoNotTouch 1
}

proc spare_clock_net {gate} {
  set inst [$::spare_block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 72 "no always-enabled clock gate $gate"
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 73 "$gate drives no net"
  }
  return $net
}

# the mean place of the instances whose names start with the prefix, um
proc spare_centroid {prefix} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$::spare_block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 74 "no instance named $prefix*"
  }
  list [expr {$xs / $count / $::spare_dbu}] [expr {$ys / $count / $::spare_dbu}]
}

proc spare_report {} {
  utl::info FLW 75 "spare groups: [dict get $::spare_counts full] full, [dict get $::spare_counts gate] gate-only"
}
