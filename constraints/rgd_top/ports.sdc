# drivers and loads
# The block's timing views are written without a driving cell, which the
# timing model would otherwise count into every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# In shift mode every port has half of the 10 ns tester period outside.
# The layout gives the core clock's input ports 15 ps less than sign-off.
# Flat timing of the block with its tiles counts their budget from the mean
# clock arrival over the tiles' registers as well, which the layout, with
# the tiles as macros, does not see; those sit later in the tree than the
# top's own, which moved the reference 9.8 ps later in release 1.5's release
# run and took that much from every input port path.
set syndrome_budget [dict get {func 320 mbist 320 shift 5000 layout 320} $mode]
set correction_budget [dict get {func 285 mbist 285 shift 5000 layout 285} $mode]
set input_margin [dict get {func 0 mbist 0 shift 0 layout 15} $mode]
set scan_budget [expr {$clk_period / 2}]

# syndrome stream
set_input_delay {*}$core_outside -max [expr {$syndrome_budget + $input_margin}] [get_ports {syn_valid syn_data* syn_slot* syn_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {syn_valid syn_data* syn_slot* syn_last}]
set_output_delay {*}$core_outside -max $syndrome_budget [get_ports syn_ready]
set_output_delay {*}$core_outside -min 0 [get_ports syn_ready]

# correction stream
set_input_delay {*}$core_outside -max [expr {$correction_budget + $input_margin}] [get_ports corr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports corr_ready]
set_output_delay {*}$core_outside -max $correction_budget [get_ports {corr_valid corr_data* corr_slot* corr_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {corr_valid corr_data* corr_slot* corr_last}]

# APB
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets
# In test mode the resets pass straight from their ports, driven by the
# tester in step with its clock. Otherwise they are asynchronous inputs,
# bounded with the crossings. The layout takes their shift-mode hold, so that
# it repairs hold into the synchronizers' first stages, and leaves their setup
# to the bound.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {rst_n presetn}]
}
if {$mode in {shift layout}} {
  set_input_delay {*}$core_outside -min 0 [get_ports {rst_n presetn}]
}

# scan
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Outside shift mode scan_in reaches only the lockup latches in front of the
# tiles and, through them, the tiles' first scan flops, whose scan enable is
# low, so no register takes it. Its setup is not timed there, from the port
# or from the latches into the tiles, because the tiles' scan_in setup of
# about 90 ps after the latch's half period cannot close at 714 ps and would
# only draw repair. Hold stays timed. The proof is the tile's equivalence
# check, which holds the scan enable low and proves every register's next
# state equal to that of the RTL, where scan_in is read by nothing.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_pins u_tile_*/scan_in*]
}
