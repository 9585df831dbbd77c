# Ainslie-L2 sign-off configuration

include = "signoff/ainslie_l2.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ainslie_l2/base/1_2_yosys.v"
def = "build/flow/results/asap7/ainslie_l2/base/final.def"
gds = "build/flow/results/asap7/ainslie_l2/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Macros: the project's own models, since the kit's are wrong or have other ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
