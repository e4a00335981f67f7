foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Only the wiring of the nets that the ECO routed is kept, so that the
# picture shows its branches over the cells around the register bank.
set changed {}
set routes [open $::env(IMAGE_ROUTES)]
while {[gets $routes line] >= 0} {
  lappend changed [lindex $line 0]
}
close $routes
if {$changed eq ""} {
  error "no changed net in $::env(IMAGE_ROUTES)"
}
# the window: every pin of the nets that the ECO made
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
foreach net [$block getNets] {
  if {[$net getName] in $changed} {
    if {[string match eco2_* [$net getName]]} {
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin 3.0
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [list [expr {$x1 / $dbu - $margin}] [expr {$y1 / $dbu - $margin}] [expr {$x2 / $dbu + $margin}] [expr {$y2 / $dbu + $margin}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
