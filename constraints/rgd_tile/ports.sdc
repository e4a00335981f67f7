# drivers and loads
# The timing views are written without the driving cell, because the model
# would count its delay into every arc and the top drives the pins itself.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every tile port is one cycle between a register inside the tile and a
# register outside it, in the top beside the channel or in the neighbouring
# tile, with at most a 10 um channel between them. At 714 ps, less 21 ps of
# setup uncertainty, 693 ps remain. The channel and its repeater take 60 ps,
# which also covers the wider crossing of the spine face, and each tile gets
# half of the rest, 316 ps. The outside share of a port path is then
# 714 - 21 - 316 = 377 ps, 52.8% of the period. Shift mode keeps that share of
# its own period.
set outside_max [expr {round(0.528 * $clk_period)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine edge
# The top's registers may see their clock up to 70 ps before this tile's mean
# (40 ps between the top and the tiles' mean, 30 ps between tile pins), and
# 5% early derate on the top's 280 ps of insertion adds 15 ps. Their own
# clock-to-output and port buffer take at least 40 ps at the fast corner, so
# the earliest arrival is -85 + 40 = -45 ps, and the hold delay for the rest
# is built inside the tile.
set spine_inputs [get_ports {rst pos_row pos_col* radius* ld_valid ld_data* ld_last start res_ready}]
set spine_outputs [get_ports {ld_ready done res_valid res_data* res_index*}]
set_input_delay {*}$outside -max $outside_max $spine_inputs
set_input_delay {*}$outside -min -45 $spine_inputs
set_output_delay {*}$outside -max $outside_max $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# faces
# A face path runs between registers in two tiles whose clocks may be 80 ps
# apart, and 5% early derate on the neighbour's 300 ps of insertion adds
# 15 ps. The sender guarantees 40 ps from its clock pin to its face outputs
# (the -40 ps output hold below), so the earliest arrival is -95 + 40 = -55 ps
# and the receiving tile builds the rest of the hold delay.
set face_inputs [get_ports {face_e_i_* face_w_i_* face_s_i_*}]
set face_outputs [get_ports {face_e_o_* face_w_o_* face_s_o_*}]
set_input_delay {*}$outside -max $outside_max $face_inputs
set_input_delay {*}$outside -min -55 $face_inputs
set_output_delay {*}$outside -max $outside_max $face_outputs
set_output_delay {*}$outside -min -40 $face_outputs

# scan, on the spine edge
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $outside_max $scan_inputs
set_input_delay {*}$outside -min -45 $scan_inputs
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
