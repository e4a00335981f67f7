set mode shift
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# In shift mode clk and pclk come from one tester clock with no phase
# offset, and the APB chain segment has a lockup latch at each end, so the
# two clocks are timed together here and have no exception.
source $constraints/ports.sdc
