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

write_db $::env(ECO_OUT)
puts "ECO 2: $paths paths spliced into $nets nets"
