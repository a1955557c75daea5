# Sausalito-SCD base revision
include = "signoff/scd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/scd.v"
def = "build/flow/final/scd.def"
gds = "build/flow/final/scd.gds"

[[mode]]
name = "func"
sdc = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Scan ports are quiet in function and keep a plain core budget there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
