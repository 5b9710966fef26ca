# canberra-fec

canberra-fec is a spatially coupled LDPC window decoder with BER-driven
normalization for a 100G coherent transport DSP, built on ASAP7 under a
long-life timing set-up. The block is closed at 1.1 GHz, a 909 ps clock,
which serves the specification's rating of 1.0 GHz with 91 ps of the period
to spare. Four identical engines (`fec_engine`, a hardened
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

Release 1.4.1 is the 1.1 GHz grade with `make signoff` passing whole: the
layouts of commit 6dada30, released at commit 94ec7c4, which adds their pin
order document (runs/release-1.4.1.rst). From a clean checkout, beside the
locked limits, `make signoff SIGNOFF_FLAGS=--record` (run signoff-9) gave
SIGNOFF PASS for `fec_engine` and `canberra_fec` with every project script
passing, the top's spare reach included, and exited 0. `make handoff` passed,
and `signoff run --release` passed at both levels on the same build, the lock
judged. The port budgets of both levels now count from the mean clock arrival
as the interface states them: the constraints of every earlier release made
sign-off read the top's outputs 46 ps too leniently at SS. The top places its
spare groups after global placement, and `make top-probe` shows its timing
holding with a group moved and with one added. The figures below come from
run signoff-9; the probes, the correlation and the cell counts were taken on
the same layouts. Open: the cell targets, the locked main bench's race phase
at 909 ps (a listed miss with a race bench of its own in its place), and R11
and R12.

| Target | Release 1.4 (signoff-8, 909 ps) | Release 1.4.1 (signoff-9, 909 ps) |
|---|---|---|
| Throughput of the block, at least 9,240 Mb/s at 1.1 GHz | 9,472 Mb/s | 9,472 Mb/s (top bench `workload`) |
| Cycles per position and engine, at most 640 | 624.38 in the top; 621.64 at the engine's share | 624.38 in the top; 621.64 at the engine's share |
| Setup at SS, at least +20 ps engine and +10 ps top | +21.8 and +21.8 ps (outputs read 46 ps leniently) | +51.9 and +19.8 ps |
| Hold at FF, at least +10 ps at both levels | +17.5 and +14.7 ps | +15.1 and +15.4 ps |
| Flat setup and hold, SS and FF, func and shift, not negative | +19.5 and +14.7 ps | +17.3 and +15.1 ps |
| Flat skew at SS, at most 95 ps | 88.9 ps (56.3 ps at FF) | 80.9 ps (49.1 ps at FF) |
| Insertion at most 590 ps, engine 330, top 240 | 513.4 (275.8, 227.3) ps | 505.6 (277.1, 228.5) ps |
| Engine power on the share run, at most 70.4 mW | 68.07 mW | 68.16 mW |
| Block power on the share run, at most 299.2 mW | 288.85 mW | 289.53 mW |
| Engine power on the top's workload, at most 40.4 mW | 37.38 mW | 37.40 mW |
| Leakage, engine and top | 1.219 and 0.689 mW | 1.213 and 0.685 mW |
| Clock transition at most 60 ps | met | met at every tree pin, corner and mode |
| SLVT at most 25% of cells | 8.55% and 6.14% | 6.88% and 5.94% |
| Clock trunks on M5-M6 (engine), M6-M7 (top) | 165 and 162, no miss | 165 and 157, no miss |
| Static IR drop 0.8% engine, 1.2% top, 2% together | 0.621%, 0.766%, 1.387% | 0.621%, 0.767%, 1.388% |
| Scan shift of all 36 chains | pass | pass |
| Spare reach: engine 35 um, top 60 um, 80 spares by the register block | 29.4 um; top 70.9 um (missed); 135 | 29.4 and 47.9 um, 90 |
| Flow and sign-off within about 5 ps at the 20 worst endpoints | 0.8 ps at SS, 0.1 ps at FF | 0.1 ps at SS, 0.6 ps at FF |
| Flow and sign-off within about 5 ps at the 10 worst input-port and output-port paths | outputs 56.3 ps apart at SS (top) | 0.2 ps at SS, 0.1 ps at FF |
| Engine repair stable: a spare group moved, cells within 2%, clock power within 5% | -0.20% and +0.24% cells, +0.45% clock power | -0.20% and +0.43% cells, +0.44% clock power |
| Top stable: a group moved and one added, +10 ps setup and hold, cells within 2% | -- | +20.2/+15.7 ps and +20.5/+15.4 ps, cells -0.84% and +1.68% |
| `mon_*` hold budget at least 6 ps over the measured need at SS and FF | 3.5 ps at SS | 15.2 ps at SS, 33.9 ps at FF |
| Placed cells per engine, outside the spares (32,000) | 32,928 | 32,649, open (best at 909 ps; 32,033 in release 1.2 at 1.0 GHz) |
| Placed cells of the top's own, outside the spares (15,000) | 15,179 | 15,253, open (best 15,179 in release 1.4) |
| Placed cells of the block, outside the spares (143,000) | 146,891 | 145,849, open (best at 909 ps; 144,017 in release 1.2) |
| Mutants, top and engine (27/30 and 18/20, 27/30 and 19/20) | as bound | 27/30 and 18/20, 27/30 and 19/20 |
| Standard-cell area and utilization, engine and top | 5,305.9 and 2,645.3 um2, 60.55% and 52.70% | 5,295.9 and 2,547.3 um2, 60.51% and 52.66% |

The sign-off figures are those of `signoff run` in `make signoff`; the flat
figures are the project's scripts on sign-off's parasitics in the same run.
The SRAMs have typical-only models, so every figure through an SRAM, power
included, is an estimate. The engine's power on the top's workload comes
from `make power-top-workload`, a configuration of the engine whose bench is
the top's. The power bounds are release 1.3's energy per decoded bit at
1.1 GHz. The cell targets are limited in both levels by slew and fanout
repair (5,690 cells in the engine, 5,583 at the top) and hold buffers (2,099
and 1,590), on top of 23,559 and 6,214 cells from synthesis (`make
cell-kinds`).

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R34) | written; R11 and R12 open; R33 (the top's placement stability) and R34 (the port budgets' reading) met in release 1.4.1; R31 (the race phase at 909 ps) met by the race bench, the locked run open |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | frozen at c32753b; lifted for release 1.3's ALARM register (301c306) and for two changes of the grade at the top (14ebe94, 97b11b2); unchanged in release 1.4.1 |
| Benches, coverage, mutants | top bench, port-level engine bench, engine main bench and top main bench locked; the main bench's race phase fails at 909 ps and is a listed miss (tb/pending), the race bench of its own stands in for it; top 27 of 30 and 18 of 20 mutants, 99.5% of lines, 99.1% of branches |
| Sign-off of fec_engine at 909 ps | SIGNOFF PASS (signoff-9) and `--release` PASS |
| Sign-off of canberra_fec at 909 ps | SIGNOFF PASS (signoff-9) and `--release` PASS |
| Project's own scripts | all pass in `make signoff`, which exits 0 |
| Port budgets, flow against sign-off | closed: both levels count from the mean as a number, and `make flow-correlation` compares the port paths |
| Top's placement stability | closed: spare groups after global placement, `make top-probe` passes |
| Cell targets (32,000, 15,000, 143,000 outside the spares) | open: 32,649, 15,253 and 145,849 |
| Channels carry only the clock, monitor loop and power (R12) | open, as in release 1.1 |
| Metal-only ECO path | the ECO stage, the metal-only check, the lookup and their self-tests run on a probe in CI (`make eco-probe-ci`); release 1.3's change list applies to its own base |
| Hand-off views | `make handoff` builds and reads back the views of both levels at 909 ps |

## Release

Version 1.4.1 is the layout of commit 6dada30, released at commit 94ec7c4
(the same with its pin order document). From one clean checkout beside the
locked limits, `make signoff SIGNOFF_FLAGS=--record` (run signoff-9), `make
handoff` and `signoff run --release` at both levels ran on the same build
(runs/release-1.4.1.rst). The commits after 94ec7c4 change documents and
records only.

Version 1.4 (commit 5df7c1d, runs/release-1.4.rst) was the first build at
the 1.1 GHz grade; it passed sign-off and `--release` at both levels, with
the top's spare reach missed (70.9 um against 60 um) and the cell targets
open. Version 1.3 (layout of commit a119e6f with the scripts of a176877,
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
112.7 ps. Versions 1.0 to 1.3 ran at 1.0 GHz, and 1.4 and 1.4.1 at 909 ps.
Every version stays buildable from its commit, release 1.3 with its base
design and change list. Every release before 1.4.1 was signed off with the
port budgets read from a reference register, which sign-off read 46 ps too
leniently at the top's outputs at SS.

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
`make engine-main-bench`, `make flow-correlation`, `make port-budgets`, `make top-probe`,
`make top-probe-selftest`, `make handoff`,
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
