set_thread_count $::env(NUM_CORES)

# libraries
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# Registers keep their names and stay even where constant or equal, so that
# the flops pair by name in the equivalence check and in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# An always-enabled gate from the source would otherwise become a wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $::env(SYNTH_STAGES)

# reports
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.rpt
report_estimate > $reports/estimate.rpt

set counts [dict create total 0 registers 0 clock_gates 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  switch -glob $kind {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
  if {[string match ICG* $kind]} {
    dict incr counts clock_gates
  } elseif {[string match DFF* $kind]} {
    dict incr counts registers
  }
}
set summary [open $reports/summary.rpt w]
puts $summary "cells [dict get $counts total]"
puts $summary "registers [dict get $counts registers]"
puts $summary "clock gates [dict get $counts clock_gates]"
foreach vt {RVT LVT SLVT} {
  puts $summary [format "%s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / [dict get $counts total]}]]
}
puts $summary [format "area %.1f um2" $area]
puts $summary [format "setup wns %.1f ps" [worst_slack -max]]
puts $summary [format "setup tns %.1f ps" [total_negative_slack -max]]
close $summary

write_netlist $::env(SYNTH_NETLIST)
