include = "signoff/fec_engine.limits.toml"
design = "designs/fec_engine.json"

[files]
synth = "build/fec_engine/synth/synth.v"
def = "build/fec_engine/final/6_final.def"      # path as the layout flow writes it
gds = "build/fec_engine/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_engine.shift.sdc"]

# engine ports: half a period each way for setup, -40 ps for hold (derate spread,
# derived in constraints/fec_engine.ports.tcl); the locked limits name no engine port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.04, 0.5]
output_ns = [-0.04, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.04, 5.0]
output_ns = [-0.04, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the top's own memories, which the top-level bench instantiates around the engine
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after global placement; the RTL ties scan_out low"

# No [[crossing]] at the engine: one clock, and rst_n arrives synchronized (synchronous input).
