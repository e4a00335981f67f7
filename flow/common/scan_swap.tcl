set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_enable [[$block findBTerm $::env(SCAN_CLOCK_GATE_ENABLE)] getNet]

# flops to scan flops
# Every flop becomes the scan flop of the same drive under the same name.
# SI stays open until the chains are stitched after the first placement.
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match SDFH* $master_name]} continue
  if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} {
    utl::error FLW 11 "$name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 12 "no master $twin_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates held shut by a tie cell
# Gates that synthesis inferred have their test enable tied low. Scan needs
# every gate open in test mode, as the gates in the source are.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || ![string match TIELO* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      continue
    }
    $test_pin disconnect
    set tie [[lindex $drivers 0] getInst]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $test_pin connect $gate_enable
  incr opened
}

utl::info FLW 10 "scan: $swapped flops swapped to scan flops, $opened clock gates opened by $::env(SCAN_CLOCK_GATE_ENABLE)"
