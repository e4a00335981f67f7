# ECO 2 (the ACTIVE register) on the routed top of release 1.3
# Modes, ports, macros, structure and crossings are those of rgd_top.toml;
# the design, the files and the frozen table are the ECO's own.
include = "signoff/rgd_top.limits.toml"
design = "eco/design.json"

# About 58,000 cells with eight hardened tiles: the mutant check's proofs,
# which set aside a mutant that changes no output, need more than the default
# time-outs at this size.
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/rgd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgd_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rgd_top/mbist.sdc"]

# clocks and resets, which have no budget, take the drivers and loads of the
# other ports
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports outside shift mode, and every port in shift mode, at half the
# tester or core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the hardened tile, by the views of its latest layout
[[macro]]
name = "rgd_tile"
lef = "build/rgd_tile/views/rgd_tile.lef"
lib = { slow = "build/rgd_tile/views/rgd_tile_slow.lib", typical = "build/rgd_tile/views/rgd_tile_typical.lib", fast = "build/rgd_tile/views/rgd_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the ECO's layout, and the patched RTL's synthesis as the reference of the
# equivalence check
[files]
synth = "build/rgd_top_eco2/synthesis/rgd_top_eco2.v"
def = "build/rgd_top_eco2/results/6_final.def"
gds = "build/rgd_top_eco2/results/6_final.gds"

# Release 1.3's routed top, held to its recorded checksum. The ECO changes
# M1 to M4 and their vias only: every cell, the clock tree and the layers
# from V4 up stay as released.
[frozen]
start = "build/rgd_top/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on release 1.3's base, whose masks from V4 up are reused"

# the ECO's own bounds: no cell added, removed, resized or moved, and the
# nets rerouted as the trial of the ECO script found them (6 new, 7 tapped,
# one of them also cut, one more cut and 2 tie nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped and stitched, and the pclk segment latches added, in the floorplan and placement steps"

# structure
[[allow]]
what = "latch"
names = ["u_lockup_*", "scan_lockup_in", "scan_lockup_out"]
reason = "lockup latches where each scan chain enters and leaves a tile, and where it enters and leaves the pclk segment, each open on the low phase of the clock of the flop before it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are not decoded"

# crossings between clk and pclk, and from the ports
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_rst.u_core_reset_sync.u_sync.sync_first"]
modes = ["func", "mbist"]
reason = "the core reset is asynchronous at the pin and released through a two-stage synchronizer on the always-on clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clk_rst.u_apb_reset_sync.u_sync.sync_first"]
modes = ["func", "mbist"]
reason = "the APB reset is asynchronous at the pin and released through a two-stage synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.request", "u_reg_bank.acknowledge", "u_clk_rst.core_reset_state"]
reason = "four-phase request and acknowledge between pclk and clk, and the core's reset state seen by the APB side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.request_write", "u_apb_if.request_addr", "u_apb_if.request_wdata"]
reason = "the access fields are held while the request is high and loaded on the core side only when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.response_rdata", "u_reg_bank.response_error"]
reason = "the response is held while the acknowledge is high and loaded on the APB side only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lockup_*_0.u_cell"]
reason = "scan_in is a test input, constant outside shift mode; its entry latch feeds only the tiles' first scan flops, whose scan enable is low"
