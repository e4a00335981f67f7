# SRAM clock pins off the tree
# The tree builder puts the SRAMs on the tiles' macro tree, which clocks them
# well before the registers beside them. Their clock pins leave the tree here
# and join the register tree of the same clock after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm CLK] ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers == 0} {
    utl::warn FLW 30 "[$inst getName] shares its clock with no register and stays on the tree"
    continue
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
utl::info FLW 31 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
