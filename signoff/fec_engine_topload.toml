# Engine power on the top's workload
include = "signoff/fec_engine$variant.limits.toml"
# The base by default; the wide-bank derivative with -D variant=-wide -D build=build/wide
# (make VARIANT=wide)
name = "fec_engine_topload$variant"
design = "designs/fec_engine_topload$variant.json"

[vars]
variant = ""
build = "build"

[files]
synth = "$build/fec_engine/synth/synth.v"
def = "$build/fec_engine/final/6_final.def"
gds = "$build/fec_engine/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_engine$variant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_engine$variant.shift.sdc"]

# engine ports, as in the engine's own configuration
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [-0.04, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.04, 0.45]
output_ns = [-0.04, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [-0.04, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.04, 5.0]
output_ns = [-0.04, 5.0]

# the engine's memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
# the derivative's bank memory
[[macro]]
name = "fakeram7_256x256"
model = ["tb/wide/fakeram7_256x256.v"]

# the top's own memories, which the top's bench simulates
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# The top's bench runs on the top's RTL with the engine's final netlist at u_engine0, whose power
# is taken. Only the power check is run from this file, as the engine's own configuration signs
# the engine off.
[power]
workload = "test=workload,seed=1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement; the RTL ties scan_out low"
