# ECO 2: the scratch session's branches spliced into the patched top
read_db $::env(ECO_PATCHED)
source [file join [file dirname [info script]] wiring.tcl]
set block [ord::get_db_block]

set routes [open $::env(ECO_ROUTES)]
set nets 0
set paths 0
while {[gets $routes line] >= 0} {
  lassign $line name kind added
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "routed net $name is not in the patched top"
  }
  if {$kind in {new again} && [$net getWire] ne "NULL"} {
    eco_fail "$name should have no wire before the splice"
  }
  write_paths $net [concat [wire_paths $net] $added]
  incr nets
  incr paths [llength $added]
}
close $routes

# The spliced wiring is checked where it lies, with every net joined as in
# the design: no violation may remain within 2 um of a changed net.
set changed [open $::env(ECO_ROUTES)]
set window {}
while {[gets $changed line] >= 0} {
  set box [[[$block findNet [lindex $line 0]] getWire] getBBox]
  if {$box eq "NULL"} continue
  foreach {index value} [list 0 [$box xMin] 1 [$box yMin] 2 [$box xMax] 3 [$box yMax]] {
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set current [lindex $window $index]
    lset window $index [expr {$index < 2 ? min($current, $value) : max($current, $value)}]
  }
}
close $changed
set dbu [$block getDbUnitsPerMicron]
lassign $window x1 y1 x2 y2
set margin [expr {2 * $dbu}]
drt::check_drc -box [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {expr {double($value) / $dbu}}] -output_file $::env(ECO_REPORTS)/eco_final_drc.rpt
set violations 0
if {[file exists $::env(ECO_REPORTS)/eco_final_drc.rpt]} {
  set report [open $::env(ECO_REPORTS)/eco_final_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
if {$violations} {
  eco_fail "$violations violations in the spliced wiring, see eco_final_drc.rpt"
}
puts "ECO 2: no violation within 2 um of the changed nets, in [format {%.1f x %.1f} [expr {double($x2 - $x1) / $dbu + 4}] [expr {double($y2 - $y1) / $dbu + 4}]] um"

write_db $::env(ECO_OUT)
puts "ECO 2: $paths paths spliced into $nets nets"
