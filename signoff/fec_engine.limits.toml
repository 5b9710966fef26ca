# fec_engine: the decoder engine partition, placed four times in canberra_fec
kind = "block"
kit = "asap7"

# planned size: 21,000 cells, held at twice that
cells = 42000

[limits]
# 2% per rail for the block, shared: 0.8% inside the engine, 1.2% at the top
ir_drop_pct = 0.8

[timing]
# long-life set-up: 100 ps on data nets (60 ps on clock nets is measured by the project)
max_slew_ns = 0.1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
# engines route on M1 to M6; M7 belongs to the top, M8 and M9 carry the top's power
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeregfile_64x64 = 1.5

# each engine retires a position within 640 cycles
[[goal]]
figure = "bench_position_cycles"
max = 640

# outline at RTL freeze: cells, taps and the nine macros at 54% utilization, 197.0 x 123.1 um
# core with its margin (25,662 um2 measured), rounded up to 26,000
[[goal]]
figure = "die_area_um2"
max = 26000
