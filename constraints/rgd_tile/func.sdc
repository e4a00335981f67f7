set mode func
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source $constraints/ports.sdc
