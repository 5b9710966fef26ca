# canberra_fec: the block top, with four fec_engine partitions
kind = "block"
kit = "asap7"

# planned size of the top's own logic: 13,000 cells, held at twice that
cells = 26000

[limits]
# 2% per rail for the block, shared: 1.2% at the top, 0.8% inside an engine
ir_drop_pct = 1.2

[timing]
# long-life set-up: 100 ps on data nets (60 ps on clock nets is measured by the project)
max_slew_ns = 0.1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# LLR input from the demapper, with its ready
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# decoded output to the deframer, with its ready
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB3 at 100 MHz
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz from the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
# the top routes signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5

# 4 engines x 1,344 bits per 640 cycles at 1 GHz
[[goal]]
figure = "bench_throughput_mbps"
min = 8400

# outline at RTL freeze: cells, taps, the five SRAMs and the four engines at 52% utilization,
# 577.6 x 361.0 um core with its margin (about 212,600 um2), rounded up to 216,000
[[goal]]
figure = "die_area_um2"
max = 216000
