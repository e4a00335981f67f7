set mode layout
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# scan_en is left free here, so that the layout repairs hold on the shift
# paths too. scan_mode is held low: it only selects the port resets for the
# synchronized ones, is constant in every mode, and in shift mode, the only one
# that sets it, every path has 10 ns. The sign-off modes hold both by case
# analysis.
set_case_analysis 0 [get_ports scan_mode]
source $constraints/ports.sdc
source $constraints/crossings.sdc

# The scan enable switches only in shift mode, whose period is 10 ns, and every
# sign-off mode holds it constant, so its setup gets the shift period here. At
# 714 ps it would be timed into the test enables of the clock gates and the
# tiles' scan enables across the whole block, and into the APB flops under
# the crossing bound. Hold stays on the launch edge.
set_max_delay 10000 -from [get_ports scan_en]

# Paths into the tiles get 30 ps more setup uncertainty here than at
# sign-off. Flat timing reads the face paths between tiles as lower bounds,
# without clock reconvergence credit, and on a face path that credit is 10%
# of the clock path that the two tiles share (5% derate either way): 23 ps
# on the spine face path from u_tile_5 to u_tile_1 in release 1.5's release
# run. The uncertainty on a tile's clock pin replaces the clock's 21 ps for
# the paths that the tile captures; paths that it launches keep 21 ps.
set_clock_uncertainty -setup [expr {21 + 30}] [get_pins u_tile_*/clk]
