include = "signoff/fec_engine$variant.limits.toml"
# The base by default; the wide-bank derivative with -D variant=-wide -D build=build/wide
# (make VARIANT=wide), named fec_engine-wide and judged by the locked limits of that name,
# which add the 256x256 rating to the engine's
name = "fec_engine$variant"
design = "designs/fec_engine$variant.json"

[vars]
variant = ""
build = "build"

[files]
synth = "$build/fec_engine/synth/synth.v"
def = "$build/fec_engine/final/6_final.def"      # path as the layout flow writes it
gds = "$build/fec_engine/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_engine$variant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_engine$variant.shift.sdc"]

# engine ports: at least 0.45 ns each way for setup (half the grade's 909 ps period); for hold 0 ps on the functional inputs, which
# the top's measured arrivals leave 83 ps clear, and -40 ps on the scan inputs and every output,
# at least 8 ps inside the top's measured arrivals and captures, as derived in
# constraints/fec_engine.ports.tcl; the locked limits name no engine port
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

# The power run offers input and grants output at one engine's share of the top's stream, a word
# every 6 cycles and a grant every 4, as the top's workload gives u_engine0. The run with input in
# every cycle decodes faster than the top can feed an engine, and is kept for function only.
[power]
workload = "test=engine_workload,seed=12,offer=share"

# the port-level bench, which judges the first reset from its third edge and runs on the RTL only
[[extra_bench]]
top = "fec_engine_tb"
files = ["tb/fec_engine_tb.sv"]
plusargs = [
    "+test=engine_workload +seed=1",
    "+test=engine_gaps +seed=2",
    "+test=engine_scale +seed=3",
    "+test=engine_norm +seed=4",
    "+test=engine_backpressure +seed=5",
    "+test=engine_restart +seed=6",
    "+test=engine_reset +seed=7",
    "+test=engine_gaps +seed=8",
    "+test=engine_restart +seed=9",
    "+test=engine_norm +seed=10",
    "+test=engine_clamp +seed=11",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement; the RTL ties scan_out low"

# No [[crossing]] at the engine: one clock, and rst_n arrives synchronized (synchronous input).
