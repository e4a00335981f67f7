# first stages of the two-flop synchronizers, by domain
set core_data_pins [lmap pin [all_registers -clock clk -data_pins] {get_full_name $pin}]
set core_sync_inputs {}
set apb_sync_inputs {}
foreach pin [get_pins -quiet *sync_first*/D] {
  if {[get_full_name $pin] in $core_data_pins} {
    lappend core_sync_inputs $pin
  } else {
    lappend apb_sync_inputs $pin
  }
}

# The core and APB clocks are asynchronous. A request crosses through a
# synchronizer, and its data is loaded on the other side only after the
# synchronized request, so every path between the clocks is bounded to one
# core period instead of timed. That keeps the bits of a handshake within
# one cycle of each other.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# A synchronizer's first stage samples at any time by design, so it has no
# hold check against the other clock. The layout's view keeps that check,
# because in shift mode the two clocks are one tester clock and these paths
# are timed there, so the layout repairs their hold as well.
if {$mode ne "layout"} {
  set_false_path -hold -from [get_clocks pclk] -to $core_sync_inputs
  set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs
}

# The resets are asynchronous inputs that only their own synchronizers read,
# bounded to the period of the clock behind each. Their hold is not checked
# outside the layout, which keeps it for shift mode.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
if {$mode ne "layout"} {
  set_false_path -hold -from [get_ports {rst_n presetn}]
}
