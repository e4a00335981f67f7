set mode func
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# scan_en is left free here, so that the layout repairs hold on the shift
# paths too. scan_mode is held low: it only selects the port resets for the
# synchronized ones, is constant in every mode, and in shift mode, the only one
# that sets it, every path has 10 ns. The sign-off modes hold both by case
# analysis.
set_case_analysis 0 [get_ports scan_mode]
source $constraints/ports.sdc

# The scan enable switches only in shift mode, whose period is 10 ns, and both
# sign-off modes hold it constant, so its setup gets the shift period here. At
# 714 ps it misses the test enables of the clock gates by over 100 ps once the
# tree is counted, and the placement repair stops on those ends. Hold stays on
# the launch edge.
set_multicycle_path -setup 14 -from [get_ports scan_en]
set_multicycle_path -hold 13 -from [get_ports scan_en]
