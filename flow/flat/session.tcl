set started [clock seconds]
proc step {name} {
  puts "step: $name, [expr {[clock seconds] - $::started}] s"
}

# A Tcl error anywhere in the step ends the session with a FAIL line and the
# stack, so that a crash never reads as a pass.
set script [file join [file dirname [info script]] $::env(FLAT_STEP).tcl]
if {[catch {source $script} message]} {
  puts $::errorInfo
  puts "FAIL: $::env(FLAT_STEP) stopped: $message"
  exit 1
}
step done
