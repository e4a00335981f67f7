include = "signoff/rgd_top.limits.toml"
design = "design.json"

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

[files]
synth = "build/rgd_top/synthesis/rgd_top.v"
def = "build/rgd_top/results/6_final.def"
gds = "build/rgd_top/results/6_final.gds"
