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
