include = "signoff/canberra_fec.limits.toml"
# The base by default; the wide-bank derivative with -D variant=-wide -D build=build/wide
# (make VARIANT=wide), judged by the same locked limits under the
# name canberra_fec-wide
name = "canberra_fec$variant"
design = "design$variant.json"

[vars]
variant = ""
build = "build"

# From release 1.4 on the top is signed off on its final layout, built from the released RTL.
[files]
synth = "$build/canberra_fec/synth/synth.v"
def = "$build/canberra_fec/final/6_final.def"
gds = "$build/canberra_fec/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/canberra_fec$variant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canberra_fec$variant.shift.sdc"]

# Needed: the SDC times every port in both modes (check_setup is clean only so), and the
# sdc check fails any port with a delay, driver or load that no [[timing.port]] covers.
# The locked file covers llr_/dec_/apb_ in func and scan_ in shift only.
# functional ports keep their budgets in shift mode
[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan ports in functional mode keep the shift share, a fifth of the period
# (0.1818 ns on core_clk at the grade's 909 ps, 2 ns for scan_in[35]/scan_out[35] on apb_clk)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clk, pclk, rst_n, presetn and test_mode: driver only (resets are bounded by set_max_delay)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fec_engine"
lef = "$build/fec_engine/views/fec_engine.lef"
gds = "$build/fec_engine/final/6_final.gds"
lib = { slow = "$build/fec_engine/views/fec_engine_SS.lib", typical = "$build/fec_engine/views/fec_engine_TT.lib", fast = "$build/fec_engine/views/fec_engine_FF.lib" }
# the engine's whole run of make signoff, on this GDS and RTL
report = "$build/signoff/fec_engine_full/report.json"
# (a typical view too if [power] needs it; until the views exist the early run takes the
#  engine as a black box with its RTL's ports, and leaves out its paths)

# the top's own memories and, as 'signoff help levels' asks, the engine's memories too
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]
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

# the top bench of release 1.2.1, whose runs the main bench repeats before its alarm phases
[[extra_bench]]
top = "canberra_fec_tb"
files = ["tb/canberra_fec_tb.sv", "tb/fec_port_assertions.sv"]
plusargs = [
    "+test=workload +seed=1",
    "+test=bursts +seed=2",
    "+test=noise +seed=3",
    "+test=table +seed=4",
    "+test=commit +seed=5",
    "+test=backpressure +seed=6",
    "+test=reset_core +seed=7",
    "+test=reset_apb +seed=8",
    "+test=reset_both +seed=9",
    "+test=restart +seed=10",
    "+test=fixed +seed=11",
    "+test=histogram +seed=12",
]

# The alarm's same-cycle set and clear at the grade's period. The main bench's race phase scans a
# window of offsets fixed for 1.0 ns and finds no meeting at 909 ps, so it stands as a listed miss
# of the grade (tb/pending) and runs in CI apart (make grade-misses); this bench finds the meeting
# at any period from 0.8 to 1.1 ns.
[[extra_bench]]
top = "alarm_race_tb"
files = ["tb/alarm_race_tb.sv", "tb/fec_port_assertions.sv"]
plusargs = ["+seed=1"]

# A restart while the engines offer decision words to the reorder: with the output ready, in eleven
# trials spread over one pclk period and at 46 points after a frame boundary, and with the output
# stalled until every buffer is full.
[[extra_bench]]
top = "restart_word_tb"
files = ["tb/restart_word_tb.sv", "tb/fec_port_assertions.sv"]
plusargs = ["+test=ready", "+test=boundary", "+test=stalled"]

# presetn at its minimum length across a histogram read that waits for the clearing after a core
# reset, then a read or a write at once, and a control whose read starts after the clearing.
[[extra_bench]]
top = "apb_cut_tb"
files = ["tb/apb_cut_tb.sv", "tb/fec_port_assertions.sv"]
plusargs = ["+test=read", "+test=write", "+test=control"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains (scan_in[32] to [34] core, [35] APB) are stitched after global placement; the engines' chains come with their layouts"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each through fec_reset_sync (u_core_reset, u_apb_reset) in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.distribution"]
reason = "the registered core reset enters the APB domain through the two-flop u_apb.u_core_reset_sync, so that accesses fail while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack"]
reason = "four-phase request and acknowledge, each through a two-flop fec_sync (u_request_sync, u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.wdata"]
reason = "held by the APB side while request is up; the core captures them through u_capture_gate, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "held by the core side while ack is up; the APB side takes them when the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and no register holds more than 12 bits of write data (interface description, register map)"
