# ECO 2 routing, in a scratch session that is never saved
# Every net that keeps its wire is held as special wiring, so the router
# can move none of it. A net that gains loads keeps its wire as its own
# special wiring and a pin on the planned junction, and only its new loads
# stay connected, so its route is a new branch from that junction.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
source [file join [file dirname [info script]] wiring.tcl]
set block [ord::get_db_block]

set routed [dict create]
set junctions [dict create]
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  lassign $line kind name loads junction
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "planned net $name is not in the patched top"
  }
  dict set routed $name $kind
  if {$kind eq "branch"} {
    dict set junctions $name [list $loads $junction]
  }
}
close $plan

proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $routed $name]} continue
  hold_wire $net
  $net setSpecial
  incr held
}

# a branch net: old wire held as its own, the junction as a pin, and its
# old pins left out of this session
dict for {name entry} $junctions {
  lassign $entry loads junction
  set net [$block findNet $name]
  set old_paths($name) [wire_paths $net]
  hold_wire $net
  set keep [lmap load $loads {
    lassign [split $load /] inst pin
    [$block findInst $inst] findITerm $pin
  }]
  set old_pins($name) {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $keep} {
      lappend old_pins($name) [list [iterm_name $iterm] [iterm_boxes $iterm]]
      $iterm disconnect
    }
  }
  lassign $junction layer x1 y1 x2 y2
  set bterm [odb::dbBTerm_create $net eco2_junction_$name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::eco_tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}
puts "ECO 2 routing: $held nets held, [dict size $routed] routed, [dict size $junctions] of them as branches"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
  -droute_end_iter 20 -verbose 1

# The router's count of violations decides the route. A branch net's held
# wire still lands on the old pins that this session took off the net, which
# the router reads as shorts and small areas there; those are left out, and
# counted, since the real net owns both shapes.
set violations 0
set scratch_only 0
set report [open $::env(ECO_REPORTS)/eco_route_drc.rpt]
set entries {}
while {[gets $report line] >= 0} {
  set line [string trim $line]
  if {[regexp {^violation type: (.*)$} $line - type]} {
    lappend entries [list $type {} {}]
  } elseif {[regexp {^srcs: (.*)$} $line - sources]} {
    lset entries end 1 [split $sources " "]
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x1 y1 x2 y2 layer]} {
    set dbu [$block getDbUnitsPerMicron]
    lset entries end 2 [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  } elseif {$line ne ""} {
    eco_fail "unread line in eco_route_drc.rpt: $line"
  }
}
close $report
foreach entry $entries {
  lassign $entry type sources box
  set artefact 0
  foreach name [dict keys $junctions] {
    set own [list "net:$name"]
    set at_pin 0
    foreach pin $old_pins($name) {
      lassign $pin pin_name pin_boxes
      lappend own "iterm:$pin_name"
      if {[boxes_touch [list $box] $pin_boxes]} {
        set at_pin 1
      }
    }
    set foreign [lmap source $sources {expr {$source in $own ? [continue] : $source}}]
    if {"net:$name" in $sources && $foreign eq "" && $at_pin} {
      set artefact 1
    }
  }
  if {$artefact} {
    incr scratch_only
  } else {
    puts "violation: $type $sources $box"
    incr violations
  }
}
if {$violations} {
  eco_fail "$violations routing violations, see eco_route_drc.rpt"
}

# new wiring, on M2 to M4 only, without what the held wire already covers
set routes [open $::env(ECO_ROUTES) w]
set paths_added 0
dict for {name kind} $routed {
  set net [$block findNet $name]
  set paths [wire_paths $net]
  if {$paths eq ""} {
    eco_fail "$name was not routed"
  }
  set old_boxes {}
  if {$kind eq "branch"} {
    foreach path $old_paths($name) {
      lappend old_boxes {*}[path_boxes $path]
    }
  }
  set added {}
  foreach path $paths {
    if {![path_open $path]} {
      eco_fail "$name: the route left M1 to M4"
    }
    set covered 1
    foreach box [path_boxes $path] {
      lassign $box layer x1 y1 x2 y2
      set inside 0
      foreach old $old_boxes {
        lassign $old old_layer ox1 oy1 ox2 oy2
        if {$old_layer eq $layer && $ox1 <= $x1 && $oy1 <= $y1 && $x2 <= $ox2 && $y2 <= $oy2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set covered 0
      }
    }
    if {!$covered} {
      lappend added $path
    }
  }
  puts $routes [list $name $kind $added]
  incr paths_added [llength $added]
}
close $routes
puts "ECO 2 routing: 0 violations ($scratch_only at old pins of held branch wires left out), $paths_added paths added"
