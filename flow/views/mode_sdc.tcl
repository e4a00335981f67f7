# one mode's constraints, as read on the routed level, written out whole
foreach name {MODE_LIBS MODE_NETLIST MODE_TOP MODE_SPEF MODE_SDC MODE_SDC_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODE_NETLIST)
link_design $::env(MODE_TOP)
read_spef $::env(MODE_SPEF)

# Port delays then follow the built tree, as at sign-off.
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(MODE_SDC_OUT)
