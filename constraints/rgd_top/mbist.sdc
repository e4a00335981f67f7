set mode mbist
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# The memory test runs with the scan enable and test mode low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The memory test's select register holds the SRAMs' multiplexers on the
# test engine for the whole mode. Its flop drives the value inverted on QN.
set_case_analysis 0 [get_pins u_mbist.test_select*/QN]

source $constraints/ports.sdc
source $constraints/crossings.sdc
