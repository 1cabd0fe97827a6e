include = "signoff/feq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/feq.v"
def = "build/flow/results/asap7/feq/base/6_final.def"
gds = "build/flow/results/asap7/feq/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/feq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the 16 chains stitched after the first global placement"
