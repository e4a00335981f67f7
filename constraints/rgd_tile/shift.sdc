set mode shift
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source $constraints/ports.sdc
