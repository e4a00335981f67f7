include = "signoff/rgd_tile.limits.toml"
design = "designs/rgd_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/rgd_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgd_tile/shift.sdc"]

# port budgets of the partition, from the top's register-to-register paths
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.045, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "face_*"
modes = ["func"]
input_ns = [-0.055, 0.377]
output_ns = [-0.040, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.045, 5.28]
output_ns = [0.0, 5.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "face_*"
modes = ["shift"]
input_ns = [-0.055, 5.28]
output_ns = [-0.040, 5.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[files]
synth = "build/rgd_tile/synthesis/rgd_tile.v"
def = "build/rgd_tile/results/6_final.def"
gds = "build/rgd_tile/results/6_final.gds"

# release 1.2's floorplan, built from its own commit by make release-1.2-starts
[frozen]
start = "build/release_1.2/rgd_tile_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the abstract that the chip places is release 1.2's"

# The layout swaps every flop for its scan twin and stitches the chains, so
# the functional comparison holds the scan enable low and leaves the chain
# ports out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the floorplan and placement steps"

# activity of the sustained workload, over the bench's measurement window
[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
