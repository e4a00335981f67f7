# tile and SRAM clock pins off the stock tree
# The tree builder would put the tiles and SRAMs on a macro tree of their
# own, with the SRAMs clocked well before the registers beside them. Their
# clock pins leave the clock net here and join the designed tree that
# clock_tree.tcl builds once the register tree stands.
set block [ord::get_db_block]
set gate [$block findInst u_clk_rst.u_gate_always.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 29 "no always-enabled clock gate u_clk_rst.u_gate_always.u_icg"
}
set always_net [[[$gate findITerm GCLK] getNet] getName]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "rgd_tile" && ![string match fakeram* $master]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set source [expr {$master eq "rgd_tile" ? "clk" : $always_net}]
  if {$net eq "NULL" || [$net getName] ne $source} {
    utl::error FLW 30 "[$inst getName] is not clocked from $source"
  }
  lappend ::macro_clock_pins $pin
  $pin disconnect
}
utl::info FLW 31 "[llength $::macro_clock_pins] tile and SRAM clock pins taken off the tree"
