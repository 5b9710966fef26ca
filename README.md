# canberra-fec

canberra-fec is a spatially coupled LDPC window decoder with BER-driven
normalization for a 100G coherent transport DSP, built on ASAP7 at 1.0 GHz
under a long-life timing set-up. Four identical engines (`fec_engine`, a
hardened partition placed four times) each decode one coupled chain of a
(3,24) protograph code with lifting 64 and coupling memory 2, running one
layered offset-scaled min-sum iteration per shift over a window of four
positions. The top level (`canberra_fec`) stages the 128-bit LLR stream into
the engines, reorders their decisions onto a 32-bit output, and closes the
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

Release 1.3 is the layout of commit a119e6f with the project's scripts of
commit a176877 (runs/release-1.3.rst). It designs spare cells into both
levels and adds the register ALARM (offset 0x028, a signal-degrade alarm) to
the top as a metal-only ECO on the base layout. From a clean checkout, with
an empty build folder and the locked limits beside it, `make signoff
SIGNOFF_FLAGS=--record` built the base of both levels and then the ECO, and
gave SIGNOFF PASS for `fec_engine` and for `canberra_fec` (run signoff-7).
Its project scripts of the top could not run at a119e6f, since the top's
sign-off run also reads its base for the frozen check; a176877 mends that,
and the scripts then passed on the same build. `signoff run --release`
passed at both levels on the ECO'd layouts, the lock judged. The base
itself passed `make signoff` at commit e6e1261 (run signoff-6). The project's
base-layer check finds no difference between the base and the ECO'd top
below M1, and the ECO'd netlist is proved equal to the release RTL. One
target of release 1.3 is missed: the engine draws 36.81 mW on the top's
workload against 36.8 mW, and the cell targets stay open (tables below).

| Target | Release 1.2.1 (signoff-5) | Base of 1.3 (signoff-6) | Release 1.3 (signoff-7) |
|---|---|---|---|
| Throughput of the block, at least 8,400 Mb/s | 8,610.1 Mb/s | 8,610.1 Mb/s | 8,610.1 Mb/s (top bench `workload`) |
| Cycles per position and engine, at most 640 | 624.38 | 624.38 | 624.38 in the top; 621.64 at the engine's share |
| Setup at SS, at least +20 ps engine and +10 ps top | +57.8 and +38.5 ps | +46.9 and +34.6 ps | +46.9 and +34.7 ps |
| Hold at FF, at least +10 ps at both levels | +14.1 and +14.3 ps | +12.8 and +14.5 ps | +12.8 and +14.5 ps |
| Flat setup and hold, SS and FF, func and shift | +27.4 and +14.1 ps | +36.2 and +12.8 ps | +36.1 and +12.8 ps |
| Flat skew at SS, at most 95 ps | 80.6 ps | 76.2 ps | 76.2 ps (45.9 ps at FF) |
| Insertion at most 590 ps, engine 330, top 240 | 514.6 (304.5, 210.1) ps | 493.7 (282.3, 209.4) ps | 493.7 (282.3, 209.4) ps |
| Engine power on the share run, at most 64.0 mW | 63.39 mW | 63.84 mW | 63.84 mW |
| Block power on the share run, at most 272.0 mW | 269.35 mW | 271.43 mW | 271.43 mW |
| Engine power on the top's workload, at most 36.8 mW | 36.45 mW | 36.81 mW | 36.81 mW (missed) |
| Clock transition at most 60 ps | met | met | met at every tree pin, corner and mode |
| SLVT at most 25% of cells | 4.05% and 5.32% | 3.20% and 4.16% | 3.20% and 4.16% |
| Clock trunks on M5-M6 (engine), M6-M7 (top) | 155 and 127, no miss | 171 and 143, no miss | 171 and 143, no miss |
| Static IR drop 0.8% engine, 1.2% top, 2% together | 0.579%, 0.714%, 1.293% | 0.579%, 0.719%, 1.298% | 0.579%, 0.719%, 1.298% |
| Scan shift of all 36 chains | pass | pass | pass (top on its ECO'd netlist) |
| Flow and sign-off within about 5 ps at the 20 worst endpoints | 0.8 ps | -- | 5.7 ps at one engine endpoint, 2.2 ps at the top |
| Spare cells, engine and top | none | 340 and 425 | 340 and 425, 19 of the top's used |
| Placed cells per engine, outside the spares (32,000) | 32,034 | 34,612 (34,952 in all) | the same (open) |
| Placed cells of the top's own, outside the spares (15,000) | 16,536 | 16,036 (16,461 in all) | the same (open) |
| Placed cells of the block, outside the spares (143,000) | 144,672 | 154,484 (156,269 in all) | the same (open) |
| Standard-cell area and utilization, engine and top | 5,203.8 and 2,618.3 um2, 60.11% and 52.70% | 5,367.0 and 2,458.7 um2, 60.79% and 52.62% | the same |

The sign-off figures are those of `signoff run` in `make signoff`; the flat
figures are the project's scripts on sign-off's parasitics in the same run.
The SRAMs have typical-only models, so every figure through an SRAM, power
included, is an estimate. The engine's power on the top's workload comes
from a scratch copy of the engine's configuration whose main bench is the
top's, on the release layouts, as in release 1.2.1. The power aims of
release 1.2 were set on the top's workload, where they are met, and the
share run's figures are the reference from release 1.2.1 on (review row
R26).

The engine holds 2,578 more cells outside its spares than in release 1.2.1,
and its clock tree 56 more buffers. The spare groups, placed before the
logic, changed the placement enough that its timing repair kept a
buffering step of about 2,900 buffers that it took back in release 1.2.1. The
same stages without spares repeat release 1.2.1 exactly, and one group
alone was enough to flip the step (scratch probes). Both scratch layouts
tried against it, with the groups placed after the placement's repair, and
with the spare flops joined to the tree's leaves after the tree stage, drew
more on the top's workload (37.03 and 36.91 mW), so the base stands as
built. On that workload the engine's clock network draws 2.08 mW against
1.66 mW in release 1.2.1.

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R28) | written; R11 and R12 open; R26 closed on the restated power basis; R27 (spares) and R28 (ECO) met in release 1.3 |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | frozen at c32753b; lifted for release 1.3's ALARM register alone (301c306); the engine's assertion arming flag starts set (a119e6f), which changes no netlist |
| Base design of the top | `base/` keeps release 1.2.1's register block, from which the top's layout is built; the change list `flow/canberra_fec.eco` takes it to the release RTL |
| Benches, coverage, mutants | top bench, port-level engine bench and the engine's main bench locked; the top's main bench `tb/canberra_fec_main_tb.sv` repeats every run and check of the locked top bench and tests ALARM in four of its runs; top 27 of 30 and 18 of 20 mutants, 99.5% of lines, 99.1% of branches |
| Sign-off of fec_engine | SIGNOFF PASS (signoff-7) and `--release` PASS |
| Sign-off of canberra_fec, ECO'd | SIGNOFF PASS (signoff-7) and `--release` PASS, the frozen check against the base passing |
| Project's own scripts | all pass on the release build (a176877), the base-layer check, the spare reach and the ECO's equivalence included |
| Engine power on the top's workload at most 36.8 mW | open: 36.81 mW |
| Cell targets (32,000, 15,000, 143,000 outside the spares) | open: 34,612, 16,036 and 154,484 |
| Channels carry only the clock, monitor loop and power (R12) | open, as in release 1.1 |
| Hand-off views | `make handoff` builds and reads back the views of both levels, the top's from its ECO'd database |

## Release

Version 1.3 is the layout of commit a119e6f. From one clean checkout with an
empty build folder and the locked limits beside it, `make signoff
SIGNOFF_FLAGS=--record` (run signoff-7) built the base and the ECO and signed
off both levels; after the freshness check of the project's scripts was
mended (a176877, a script change alone), the scripts, `make handoff` and
`signoff run --release` at both levels were run on the same build
(runs/release-1.3.rst). The commits after a176877 change documents and
records only.

Version 1.2.1 (commit c6a6891, runs/release-1.2.1.rst) passed `make signoff`
and `--release` at both levels with the 1.2 power aims and three cell
targets open. Version 1.2 (commit 4698c28, runs/release-1.2.rst) passed
`make signoff` at both levels and failed `--release` on the engine's mutants
alone, 25 of 30 counted on the top's bench. Version 1.1 (commit 8250a73,
runs/release-1.1.rst) signed off both levels, `--release` included, with
every target of that release met. Version 1.0 (commit 3991ff6,
runs/release-1.0.rst) signed off both levels with the flat skew open at
112.7 ps. All stay buildable from their commits.

## Building and testing

The test command is

    make ci

which renders the documents, runs the model checks, the four benches with the
top's main bench and its injected faults, the
register file and reorder SRAM gate checks and their self-tests, the self-test of the flow
correlation table, the function checks of the
sign-off command at both levels, and the flow of the engine to its routed
netlist with equivalence, early sign-off of both levels, the floorplan and
scan check and the scan shift simulation. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the twelve bench runs in the simulator),
`make top-main-bench`, `make top-main-bench-inject`, `make top-main-bench-netlist NETLIST=...`,
`make eco-canberra_fec`, `make eco-timing-canberra_fec`, `make eco-gds-canberra_fec`,
`make check-metal-only`, `make check-metal-only-selftest`, `make eco-change-selftest`,
`make equivalence-eco`, `make synth-release-canberra_fec`, `make spare-reach`,
`make bench-4state`, `make engine-bench`, `make synth-LEVEL`,
`make place-LEVEL`, `make views-fec_engine`, `make equivalence-LEVEL`,
`make early-LEVEL`, `make check-floorplan-LEVEL`, `make final-LEVEL`
(through GDS, ECO stages included), `make signoff-scripts`,
`make scan-sim-LEVEL`, `make xcheck-LEVEL`, `make cell-kinds`,
`make mutant-proofs`, `make regfile-gate-check`, `make sram-gate-check`, `make power-groups`, `make engine-main-bench`,
`make flow-correlation`, `make port-budgets`, `make handoff`, `make insertion-notes`,
`make clock-split`, `make doc-pictures`, `make doc-clock-picture`, and
`make signoff`, which rebuilds both levels to GDS, the top from its base and
then through its ECO, and runs the sign-off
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
| `base/` | the top's base design: RTL files of release 1.2.1 that the metal-only change of release 1.3 changed |
| `tb/` | self-checking testbenches, port assertions, behavioural SRAM models, mutant proofs |
| `model/` | bit-exact reference model, code script, vector generator |
| `tests/cases/` | generated bench vectors (see its README) |
| `constraints/` | SDC by level and mode, long-life set-up |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO, the metal-only change list, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset, sign-off scripts, base-layer check, records, hand-off reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | make includes and scripts that name the team's tools |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review, verification, integration notes, pin order |
