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

The block is signed off: `make signoff` from a clean checkout of commit
4698c28, with an empty build folder and the locked limits beside it, gave
SIGNOFF PASS for `fec_engine` and for `canberra_fec`, and every one of the
project's own scripts passed (run signoff-4, 55 minutes). Release 1.2 is
made at that layout: see Release below. It recovers buffering, area and
power from release 1.1 (runs/recovery-1.2.rst): each SRAM is clocked only
in the cycles that access it, the scan chains are linked along the clock
leaves after the tree, repair may size scan flops, the engine's input hold
budget comes from the top's measured arrivals, and the engine gives its
spare slack back for area and power. Three cell targets of the release stay
open (see the second table).

| Target | Release 1.1 (signoff-3) | Release 1.2 (signoff-4) |
|---|---|---|
| Throughput of the block, at least 8,400 Mb/s | 8,610.1 Mb/s | 8,610.1 Mb/s (sign-off bench `workload`) |
| Cycles per position and engine, at most 640 | 624.38 | 624.38 |
| Placed cells per engine, at most 32,000 (1.2) | 37,373 | 32,033 (open, 33 over) |
| Placed cells of the top's own, at most 15,000 (1.2) | 17,005 | 15,885 (open) |
| Placed cells of the block, at most 143,000 (1.2) | 166,497 | 144,017 (open) |
| Cells after synthesis, engine and top | 23,605 and 6,638 | 23,557 and 6,634 |
| Standard-cell area, engine and top | 5,560.0 and 2,541.9 um2 | 5,203.7 and 2,499.7 um2 |
| Utilization, engine and top | 61.60% and 52.65% | 60.11% and 52.64% |
| Power at the workload, at most 59.0 mW per engine (1.2) | 62.1 mW | 36.5 mW |
| Power of the block, at most 263.0 mW (1.2) | 276.9 mW | 161.3 mW |
| Setup at SS, at least +20 ps engine and +10 ps top (1.2) | +53.3 and +12.0 ps | +57.6 and +35.6 ps |
| Hold at FF, at least +10 ps at both levels (1.2) | +12.4 and +13.0 ps | +14.1 and +13.3 ps |
| Flat setup and hold, SS and FF, func and shift | setup +11.4, hold +13.1 ps | setup +32.1, hold +13.3 ps (func and shift) |
| Flat skew at SS, at most 100 ps (95 ps in 1.2) | 94.1 ps | 85.7 ps (55.3 ps at FF) |
| Insertion delay at most 590 ps | 495.1 ps | 518.8 ps (337.3 ps at FF) |
| Clock transition at most 60 ps | met | met at every tree pin, corner and mode |
| Data transition at most 100 ps | met | met (sign-off electrical) |
| SLVT at most 25% of cells | 1.68% and 4.79% | 4.05% and 5.29% |
| Clock trunks on M5-M6 (engine), M6-M7 (top) | 108 and 109 trunk nets, no miss | 155 and 116 trunk nets, no miss |
| Static IR drop 0.8% engine, 1.2% top, 2% together | 0.653%, 0.700%, 1.353% | 0.459%, 0.573%, 1.032% |
| Scan chains of about 1,000 flops at most | 36 chains, at most 879 flops | 36 chains, at most 879 flops, linked along the leaves |

The sign-off figures are those of `signoff run` in `make signoff`; the flat
figures are the project's scripts on sign-off's parasitics in the same run.
The SRAMs have typical-only models, so every figure through an SRAM,
power included, is an estimate.

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R23) | written; R11 and R12 open (see the table); R22 (SRAM clocks) and R23 (engine input hold budget) met in release 1.2 |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | frozen at c32753b; scan ports widened after the freeze (b47b191); SRAM clock gates added for release 1.2 (ff40f4e), with their reason from the power report |
| Benches, coverage, mutants | locked at release 1.1; 12 top and 11 engine runs pass; mutants pass in `make signoff`; at `--release` the engine's main bench catches 25 of 30 (pending row in `tb/pending`, `tool:` reason, `make regfile-gate-check` stands in) |
| Sign-off of fec_engine | SIGNOFF PASS (signoff-4); `--release` FAIL on the mutants row above alone |
| Sign-off of canberra_fec | SIGNOFF PASS (signoff-4); `--release` FAIL on levels alone, which reads the engine's release verdict |
| Project's own scripts | all pass (signoff-4) |
| Cells per engine at most 32,000 | open: 32,033 in the kept design, nine engine designs recorded in runs/recovery-1.2.rst |
| Cells of the top at most 15,000, block at most 143,000 | open: 15,885 and 144,017; the input bus to pins at both ends of the vertical channel (6,922 slew and fanout repair cells) and the `llr_data` hold (551 buffers) remain; seven top designs recorded |
| Flow and sign-off correlation at the top | not done: the flow read the top's setup 17.9 ps more optimistic than sign-off (+53.5 against +35.6 ps); the swap stage's 50 ps margin stays |
| Channels carry only the clock, monitor loop and power (R12) | open, as in release 1.1 |
| Hand-off views | `make handoff` builds and reads back GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels |

## Release

Version 1.2 is the layout of commit 4698c28. From one clean checkout of that
commit, with an empty build folder and the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` (run signoff-4) and `make handoff`
were run, and then `signoff run --release` at both levels
(runs/release-1.2.rst). `make signoff` gave SIGNOFF PASS at both levels with
every project script passing. The release runs failed on one item: at
`--release` only the main bench counts for the engine's mutants, 25 of 30
(85% needed), because sign-off neither proves nor sets aside a mutant that
opens a register file's write clock gate; the top's release run fails only
on reading that verdict. The row stands in `tb/pending` with a `tool:`
reason, and `make regfile-gate-check` stands in for it. The recorded
figures, the regenerated pin order and that row were committed after
4698c28; the commits after it change documents, records and checks only.

Version 1.1 (commit 8250a73, runs/release-1.1.rst) signed off both levels
with every target of that release met. Version 1.0 (commit 3991ff6,
runs/release-1.0.rst) signed off both levels with the flat skew open at
112.7 ps. Both stay buildable from their commits.

## Building and testing

The test command is

    make ci

which renders the documents, runs the model checks, both benches, the
register file gate check and its self-test, the function checks of the
sign-off command at both levels, and the flow of the engine to its routed
netlist with equivalence, early sign-off of both levels, the floorplan and
scan check and the scan shift simulation. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the twelve bench runs in the simulator),
`make bench-4state`, `make engine-bench`, `make synth-LEVEL`,
`make place-LEVEL`, `make views-fec_engine`, `make equivalence-LEVEL`,
`make early-LEVEL`, `make check-floorplan-LEVEL`, `make final-LEVEL`
(through GDS, ECO stages included), `make signoff-scripts`,
`make scan-sim-LEVEL`, `make xcheck-LEVEL`, `make cell-kinds`,
`make mutant-proofs`, `make regfile-gate-check`, `make power-groups`, `make handoff`, `make insertion-notes`,
`make clock-split`, `make doc-pictures`, `make doc-clock-picture`, and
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
| `tb/` | self-checking testbenches, port assertions, behavioural SRAM models, mutant proofs |
| `model/` | bit-exact reference model, code script, vector generator |
| `tests/cases/` | generated bench vectors (see its README) |
| `constraints/` | SDC by level and mode, long-life set-up |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset, sign-off scripts, records, hand-off reports |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tools/` | make includes and scripts that name the team's tools |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review, verification, integration notes, pin order |
