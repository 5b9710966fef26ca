# canberra-fec

canberra-fec is a spatially coupled LDPC window decoder with BER-driven
normalization for a 100G coherent transport DSP, built on ASAP7 under a
long-life timing set-up, closed at 1.1 GHz (909 ps) from release 1.4 and
rated for 1.0 GHz. Four identical engines (`fec_engine`, a hardened
partition placed four times) each decode one coupled chain of a (3,24)
protograph code with lifting 64 and coupling memory 2, running one layered
offset-scaled min-sum iteration per shift over a window of four positions.
The top level (`canberra_fec`) stages the 128-bit LLR stream into the
engines, reorders their decisions onto a 32-bit output, and closes the
normalization loop through a BER monitor with histograms, configured over
APB. The block holds 41 SRAM macros.

![Top level after routing: four engines in a 2 x 2 array, the input SRAMs
in the west band, the reorder SRAM in the east band and the histogram SRAMs
under the vertical channel](doc/images/canberra_fec_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the verification is
described in [doc/verification.rst](doc/verification.rst), the project's
own sign-off scripts in [doc/signoff_scripts.rst](doc/signoff_scripts.rst),
and what chip integration needs in [doc/integration.rst](doc/integration.rst)
with the [pin order](doc/pin_order.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst). The engine's layout is in
[doc/images/fec_engine_final.png](doc/images/fec_engine_final.png), and the
top's clock nets alone, coloured by layer, in
[doc/images/canberra_fec_clock.png](doc/images/canberra_fec_clock.png).

## Status

Release 1.4 is the 1.1 GHz grade: the layouts of commit 5df7c1d, built with
`core_clk` at 909 ps, the period that `constraints/grade.tcl` sets for every
stage, the benches and sign-off's power run (runs/release-1.4.rst). From a
clean checkout of 5df7c1d with an empty build folder and the locked limits
beside it, `make signoff SIGNOFF_FLAGS=--record` (run signoff-8) built both
levels from the RTL and gave SIGNOFF PASS for `fec_engine` and for
`canberra_fec`; every project script passed but the top's spare reach.
`make handoff` passed, and `signoff run --release` passed at both levels on
the same build, the lock judged. Both layouts are built from the RTL that
holds the signal-degrade alarm, with the spare cells of release 1.3 placed
again and none used. The figures below come from that run; the repair
probe, the correlation, the engine's power on the top's workload and the
cell counts were taken on a working build whose layouts equal the release
build's to the last digit. Missed or open: the top's spare reach (one
register 70.9 um from a group against 60 um), the cell targets, and the
locked main bench's race phase, which cannot find its meeting at 909 ps and
stands in the pending list with a race bench of its own in its place.

| Target | Release 1.3 (signoff-7, 1.0 GHz) | Release 1.4 (signoff-8, 909 ps) |
|---|---|---|
| Throughput of the block, at least 9,240 Mb/s at 1.1 GHz | 8,610.1 Mb/s | 9,472 Mb/s (top bench `workload`) |
| Cycles per position and engine, at most 640 | 624.38 | 624.38 in the top; 621.64 at the engine's share |
| Setup at SS, at least +20 ps engine and +10 ps top | +46.9 and +34.7 ps | +21.8 and +21.8 ps |
| Hold at FF, at least +10 ps at both levels | +12.8 and +14.5 ps | +17.5 and +14.7 ps |
| Flat setup and hold, SS and FF, func and shift, not negative | +36.1 and +12.8 ps | +19.5 and +14.7 ps |
| Flat skew at SS, at most 95 ps | 76.2 ps | 88.9 ps (56.3 ps at FF) |
| Insertion at most 590 ps, engine 330, top 240 | 493.7 (282.3, 209.4) ps | 513.4 (275.8, 227.3) ps |
| Engine power on the share run, at most 70.4 mW (64.0 at 1.0 GHz) | 63.84 mW | 68.07 mW |
| Block power on the share run, at most 299.2 mW (272.0) | 271.43 mW | 288.85 mW |
| Engine power on the top's workload, at most 40.4 mW (36.8) | 36.81 mW (missed) | 37.38 mW |
| Leakage, engine and top | 1.203 and 0.677 mW | 1.219 and 0.689 mW |
| Clock transition at most 60 ps | met | met at every tree pin, corner and mode |
| SLVT at most 25% of cells | 3.20% and 4.16% | 8.55% and 6.14% |
| Clock trunks on M5-M6 (engine), M6-M7 (top) | 171 and 143, no miss | 165 and 162, no miss |
| Static IR drop 0.8% engine, 1.2% top, 2% together | 0.579%, 0.719%, 1.298% | 0.621%, 0.766%, 1.387% |
| Scan shift of all 36 chains | pass | pass |
| Spare reach: engine 35 um, top 60 um, 80 spares by the register block | 29.6 and 52.7 um, 90 | 29.4 um; top 70.9 um (missed); 135 |
| Flow and sign-off within about 5 ps at the 20 worst endpoints | 5.7 ps | 0.8 ps at SS, 0.1 ps at FF |
| Engine repair stable: a spare group moved, cells within 2%, clock power within 5% | -- | -0.20% and +0.24% cells, +0.45% clock power |
| Placed cells per engine, outside the spares (32,000) | 34,612 | 32,928 (33,268 in all), open |
| Placed cells of the top's own, outside the spares (15,000) | 16,036 | 15,179 (15,604 in all), open |
| Placed cells of the block, outside the spares (143,000) | 154,484 | 146,891, open |
| Mutants, top and engine (27/30 and 18/20, 27/30 and 19/20) | as bound | 27/30 and 18/20, 27/30 and 19/20 |
| Standard-cell area and utilization, engine and top | 5,367.0 and 2,458.7 um2 | 5,305.9 and 2,645.3 um2, 60.55% and 52.70% |

The sign-off figures are those of `signoff run` in `make signoff`; the flat
figures are the project's scripts on sign-off's parasitics in the same run.
The SRAMs have typical-only models, so every figure through an SRAM, power
included, is an estimate. The engine's power on the top's workload comes
from `make power-top-workload`, a configuration of the engine whose bench is
the top's. The power bounds are release 1.3's energy per decoded bit at
1.1 GHz.

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R32) | written; R11 and R12 open; R29 (the grade), R30 (the engine's repair) and R32 (correlation) met in release 1.4; R31 (the race phase at 909 ps) met by the race bench, the locked run open |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | frozen at c32753b; lifted for release 1.3's ALARM register (301c306) and for two changes of the grade at the top (14ebe94, 97b11b2) |
| Benches, coverage, mutants | top bench, port-level engine bench, engine main bench and top main bench locked; the main bench's race phase fails at 909 ps and is a listed miss (tb/pending), the race bench of its own stands in for it; top 27 of 30 and 18 of 20 mutants, 99.5% of lines, 99.1% of branches |
| Sign-off of fec_engine at 909 ps | SIGNOFF PASS (signoff-8) and `--release` PASS |
| Sign-off of canberra_fec at 909 ps | SIGNOFF PASS (signoff-8) and `--release` PASS |
| Project's own scripts | all pass but the top's spare reach (70.9 um against 60 um) |
| Spare reach at the top | open: one monitor register 70.9 um from a group |
| Cell targets (32,000, 15,000, 143,000 outside the spares) | open: 32,928, 15,179 and 146,891 |
| Channels carry only the clock, monitor loop and power (R12) | open, as in release 1.1 |
| Metal-only ECO path | the ECO stage, the metal-only check, the lookup and their self-tests run on a probe in CI (`make eco-probe-ci`); release 1.3's change list applies to its own base |
| Hand-off views | `make handoff` builds and reads back the views of both levels at 909 ps |

## Release

Version 1.4 is the layout of commit 5df7c1d, the 1.1 GHz grade. From one
clean checkout with an empty build folder and the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` (run signoff-8), `make handoff` and
`signoff run --release` at both levels ran on the same build
(runs/release-1.4.rst). The commits after 5df7c1d change documents and
records only.

Version 1.3 (layout of commit a119e6f with the scripts of a176877,
runs/release-1.3.rst) added spare cells and the ALARM register as a
metal-only ECO at 1.0 GHz; it passed `make signoff` and `--release` at both
levels with the engine's power on the top's workload missed by 0.01 mW and
the cell targets open. Version 1.2.1 (commit c6a6891, runs/release-1.2.1.rst)
passed `make signoff` and `--release` at both levels at 1.0 GHz with the 1.2
power aims and three cell targets open. Version 1.2 (commit 4698c28,
runs/release-1.2.rst) passed `make signoff` at both levels and failed
`--release` on the engine's mutants alone. Version 1.1 (commit 8250a73,
runs/release-1.1.rst) signed off both levels, `--release` included, with
every target of that release met. Version 1.0 (commit 3991ff6,
runs/release-1.0.rst) signed off both levels with the flat skew open at
112.7 ps. All ran at 1.0 GHz and stay buildable from their commits, release
1.3 with its base design and change list.

## Building and testing

The test command is

    make ci

which renders the documents, checks that the design files state the
grade's period, runs the model checks, the four benches with the top's main
bench and its injected faults, the listed misses of the grade (each must
still fail as listed), the race bench and the normalization loop check with
their self-tests, the register file and reorder SRAM gate checks and their
self-tests, the self-tests of the flow correlation table and of the power
figure reader, the ECO chain on its probe, the function checks of the
sign-off command at both levels, and the flow of the engine to its routed
netlist with equivalence, early sign-off of both levels, the floorplan and
scan check and the scan shift simulation. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the twelve bench runs in the simulator),
`make top-main-bench`, `make top-main-bench-inject`, `make top-main-bench-netlist NETLIST=...`,
`make grade-misses`, `make alarm-race-check`, `make norm-loop-check`, `make period-check`,
`make eco-lookup`, `make eco-lookup-selftest`, `make eco-probe-ci`,
`make eco-canberra_fec`, `make check-metal-only`, `make check-metal-only-selftest`,
`make eco-change-selftest`, `make equivalence-eco` (these apply release 1.3's change list
to its own base, `ECO_BASE_BUILD=...`), `make spare-reach`,
`make bench-4state`, `make engine-bench`, `make synth-LEVEL`,
`make place-LEVEL`, `make views-fec_engine`, `make equivalence-LEVEL`,
`make early-LEVEL`, `make check-floorplan-LEVEL`, `make final-LEVEL`
(through GDS), `make signoff-scripts`, `make repair-probe`, `make path-classes`,
`make power-top-workload`, `make scan-sim-LEVEL`, `make xcheck-LEVEL`, `make cell-kinds`,
`make mutant-proofs`, `make regfile-gate-check`, `make sram-gate-check`, `make power-groups`,
`make engine-main-bench`, `make flow-correlation`, `make port-budgets`, `make handoff`,
`make insertion-notes`, `make clock-split`, `make doc-pictures`, `make doc-clock-picture`, and
`make signoff`, which rebuilds both levels to GDS and runs the sign-off
command and the project's own scripts (`SIGNOFF_FLAGS=--record` writes the
figures into runs/signoff.csv). Results go to `build/`, which should be a
link to a folder outside the checkout.

The project needs the installed sign-off command `signoff` (its
configurations are `signoff/fec_engine.toml` and `signoff/canberra_fec.toml`,
with the locked limits beside them), the team's synthesis, layout,
simulation and equivalence tools (see [tools/README.rst](tools/README.rst)
for versions and which tool runs each step), and the open tools OpenROAD,
Verilator, Yosys, KLayout, ImageMagick and Python 3 with NumPy and docutils.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking testbenches, port assertions, behavioural SRAM models, mutant proofs, the pending list |
| `model/` | bit-exact reference model, code script, vector generator |
| `tests/cases/` | generated bench vectors (see its README) |
| `constraints/` | SDC by level and mode, the grade's period, long-life set-up |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO with release 1.3's change list and the ECO probe, repair probe, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset, sign-off scripts, base-layer check, records, hand-off reports |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | make includes and scripts that name the team's tools |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review, verification, integration notes, pin order |
