# wiring of routed nets as paths and boxes, for metal-only edits
# A path is {layer type ops}, and ops are {point x y}, {via name}, {tech_via
# name} and {rect dx1 dy1 dx2 dy2}. The router writes every segment and via
# as a path of its own, so a path is the unit that an edit keeps or removes.
set ::eco_tech [[ord::get_db] getTech]
set ::eco_block [ord::get_db_block]
set ::eco_ops {path junction short virtual_wire point point_ext via tech_via rect iterm bterm rule end}

# layers that an ECO may edit, and the vias between them
set ::eco_open_layers {M1 M2 M3 M4}
set ::eco_open_vias {V1 V2 V3}

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  error $message
}

proc wire_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [lindex $::eco_ops [$decoder next]]
    switch -- $op {
      end {
        break
      }
      path {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
      }
      point {
        lset path 2 end+1 [list point {*}[$decoder getPoint]]
      }
      tech_via {
        lset path 2 end+1 [list tech_via [[$decoder getTechVia] getName]]
      }
      via {
        lset path 2 end+1 [list via [[$decoder getVia] getName]]
      }
      rect {
        lset path 2 end+1 [list rect {*}[$decoder getRect]]
      }
      iterm - bterm {
      }
      default {
        eco_fail "[$net getName]: wire holds a $op, which this script does not rewrite"
      }
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  odb::delete_dbWireDecoder $decoder
  return $paths
}

proc write_paths {net paths} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type ops
    $encoder newPath [$::eco_tech findLayer $layer] $type
    foreach op $ops {
      switch -- [lindex $op 0] {
        point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
        tech_via { $encoder addTechVia [$::eco_tech findVia [lindex $op 1]] }
        via { $encoder addVia [$::eco_block findVia [lindex $op 1]] }
        rect { $encoder addRect {*}[lrange $op 1 end] }
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

proc via_master {op} {
  if {[lindex $op 0] eq "tech_via"} {
    return [$::eco_tech findVia [lindex $op 1]]
  }
  return [$::eco_block findVia [lindex $op 1]]
}

# boxes of a path, as {layer x1 y1 x2 y2}, cut layers included
proc path_boxes {path} {
  lassign $path layer type ops
  set boxes {}
  set last {}
  foreach op $ops {
    set half [expr {[[$::eco_tech findLayer $layer] getWidth] / 2}]
    switch -- [lindex $op 0] {
      point {
        lassign [lrange $op 1 2] x y
        if {$last ne ""} {
          lassign $last last_x last_y
          lappend boxes [list $layer [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
                             [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
        }
        set last [list $x $y]
      }
      tech_via - via {
        lassign $last x y
        set via [via_master $op]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lassign $last x y
        lassign [lrange $op 1 4] dx1 dy1 dx2 dy2
        lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $boxes
}

proc path_layers {path} {
  return [lsort -unique [lmap box [path_boxes $path] {lindex $box 0}]]
}

proc net_layers {net} {
  set layers {}
  foreach path [wire_paths $net] {
    lappend layers {*}[path_layers $path]
  }
  return [lsort -dictionary -unique $layers]
}

# a path that an ECO may remove or add lies on M1 to M4 and their vias
proc path_open {path} {
  foreach layer [path_layers $path] {
    if {$layer ni $::eco_open_layers && $layer ni $::eco_open_vias} {
      return 0
    }
  }
  return 1
}

proc routing_layer {name} {
  return [expr {[[$::eco_tech findLayer $name] getType] eq "ROUTING"}]
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    if {![routing_layer $layer]} continue
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$other eq $layer && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

# whether the paths in kept form one piece that reaches every pin given
proc paths_joined {kept neighbours boxes pins} {
  if {$kept eq ""} {
    return [expr {$pins eq ""}]
  }
  set reached [list [lindex $kept 0]]
  set frontier $reached
  while {$frontier ne ""} {
    set frontier [lassign $frontier piece]
    foreach next [lindex $neighbours $piece] {
      if {$next in $kept && $next ni $reached} {
        lappend reached $next
        lappend frontier $next
      }
    }
  }
  if {[llength $reached] != [llength $kept]} {
    return 0
  }
  foreach pin $pins {
    set joined 0
    foreach piece $kept {
      if {[boxes_touch [lindex $boxes $piece] $pin]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      return 0
    }
  }
  return 1
}

# Removes the wire that joins one pin to its net, from the pin outward, as
# long as what goes lies on M1 to M4, touches no other pin and leaves the
# rest in one piece that reaches every other pin.
proc cut_branch {net iterm} {
  set paths [wire_paths $net]
  set count [llength $paths]
  set boxes [lmap path $paths {path_boxes $path}]
  set pin [iterm_boxes $iterm]

  # other pins that the wire reaches; new loads have none yet
  set others {}
  foreach other [signal_iterms $net] {
    if {$other eq $iterm} continue
    set other_boxes [iterm_boxes $other]
    foreach piece_boxes $boxes {
      if {[boxes_touch $piece_boxes $other_boxes]} {
        lappend others $other_boxes
        break
      }
    }
  }
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        lset neighbours $i end+1 $j
        lset neighbours $j end+1 $i
      }
    }
  }

  # the paths on the pin go first, as one group, then one path at a time
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    if {[boxes_touch [lindex $boxes $i] $pin]} {
      lappend group $i
    }
  }
  if {$group eq ""} {
    eco_fail "[$net getName]: no wire reaches [iterm_name $iterm]"
  }
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    lappend kept $i
  }
  set removed {}
  set queue [list $group]
  while {$queue ne ""} {
    set queue [lassign $queue group]
    set group [lmap piece $group {expr {$piece in $removed ? [continue] : $piece}}]
    if {$group eq ""} continue
    set removable 1
    foreach piece $group {
      if {![path_open [lindex $paths $piece]]} {
        set removable 0
      }
      foreach other $others {
        if {[boxes_touch [lindex $boxes $piece] $other]} {
          set removable 0
        }
      }
      # a held via keeps the wire that lands on it, or its pad would stand
      # alone below the minimum area
      foreach next [lindex $neighbours $piece] {
        if {$next ni $removed && $next ni $group && ![path_open [lindex $paths $next]]} {
          set removable 0
        }
      }
    }
    set rest [lmap piece $kept {expr {$piece in $group ? [continue] : $piece}}]
    if {!$removable || ![paths_joined $rest $neighbours $boxes $others]} continue
    set kept $rest
    lappend removed {*}$group
    foreach piece $group {
      foreach next [lindex $neighbours $piece] {
        if {$next ni $removed} {
          lappend queue [list $next]
        }
      }
    }
  }

  foreach piece $kept {
    if {[boxes_touch [lindex $boxes $piece] $pin]} {
      eco_fail "[$net getName]: the wire still reaches [iterm_name $iterm] after the cut"
    }
  }
  write_paths $net [lmap i $kept {lindex $paths $i}]
  return [lmap i $removed {lindex $paths $i}]
}

# The part of a net's wire on M2 to M4 nearest to a point, as a box on one
# layer. Segments are taken without their last 72 nm at each end, so that
# the box's edges lie inside the wire, and via landings only where the net
# has no segment long enough.
proc junction_box {net x y} {
  set best {}
  set best_distance Inf
  set trim 72
  foreach path [wire_paths $net] {
    set segment [expr {[llength [lsearch -all -index 0 [lindex $path 2] point]] > 1}]
    foreach box [path_boxes $path] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {M2 M3 M4}} continue
      set penalty 0
      if {$segment} {
        if {$x2 - $x1 > $y2 - $y1} {
          set x1 [expr {$x1 + $trim}]
          set x2 [expr {$x2 - $trim}]
        } else {
          set y1 [expr {$y1 + $trim}]
          set y2 [expr {$y2 - $trim}]
        }
        if {$x2 - $x1 < 18 || $y2 - $y1 < 18} continue
      } else {
        set penalty 2000
      }
      set dx [expr {max($x1 - $x, 0, $x - $x2)}]
      set dy [expr {max($y1 - $y, 0, $y - $y2)}]
      set distance [expr {$dx + $dy + $penalty}]
      if {$distance < $best_distance} {
        set best [list $layer $x1 $y1 $x2 $y2]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    eco_fail "[$net getName]: no wire on M2 to M4 to join"
  }
  return $best
}
