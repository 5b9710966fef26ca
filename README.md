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
8250a73, with an empty build folder and the locked limits beside it, gave
SIGNOFF PASS for `fec_engine` and for `canberra_fec`, and every one of the
project's own scripts passed, the flat clock skew included (run signoff-3,
57 minutes). The flat skew reads 94.1 ps at SS against 100 ps, since the top
is clocked through a held trunk to a hub at the crossing of the channels and
one padded path to each band (runs/clock-distribution.rst). The commits
after 8250a73 change documents, records and a record generator only; the
layouts are those of 8250a73.

Release 1.1 is made at that commit: see Release below.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput of the block, at least 8,400 Mb/s | 8,610.1 Mb/s | sign-off bench `workload`, signoff-3 |
| Cycles per position and engine, at most 640 | 624.38 | sign-off bench `workload`, signoff-3 |
| About 21,000 cells per engine | 23,605 after synthesis, 37,373 routed | signoff-3 |
| About 13,000 cells of the top's own | 6,638 after synthesis, 17,005 routed | signoff-3 |
| Starting utilization 54% (engine), 52% (top) | 54.0% and 52.0% at the floorplan, 61.60% and 52.65% routed | floorplan; `make signoff-utilization`, signoff-3 |
| Outline near 1.6:1, within the frozen outline | engine 201.3 x 127.4 um (25,655 um2, goal 26,000), top 581.9 x 365.3 um (212,556 um2, goal 216,000) | sign-off goals, signoff-3 |
| Channels between engines at most 12 um | 10.8 um both ways | floorplan |
| Setup at SS, derated, extracted | engine +53.3 ps, top +12.0 ps | sign-off slack, signoff-3 |
| Hold at FF and SS | engine +12.4 ps, top +13.0 ps (both at FF) | sign-off slack, signoff-3 |
| Flat setup and hold across the hierarchy | no negative slack at SS and FF, func and shift (setup +11.4 ps at SS, hold +13.1 ps at FF) | `make signoff-flat-timing`, sign-off parasitics, signoff-3 |
| Insertion delay at most 590 ps to every flop and macro clock pin | 495.1 ps at SS, 317.2 ps at FF | `make signoff-clock-insertion`, signoff-3 |
| Skew at most 100 ps | 94.1 ps at SS (41.9 ps derate, 52.2 ps raw spread), 54.9 ps at FF | as above; split in runs/clock-split-1.1.rst |
| Maximum transition 60 ps on clock pins | at most 60 ps at every tree pin, every corner and mode | `make signoff-clock-slew`, signoff-3 |
| Maximum transition 100 ps on data | pass at both levels | sign-off electrical, signoff-3 |
| SLVT at most 25% of cells | engine 1.68%, top 4.79% | `make signoff-slvt-share`, signoff-3 |
| Clock trunks on M5-M6 (engine), M6-M7 (top) | no trunk net below its layers beyond pin access (108 and 109 trunk nets) | `make signoff-clock-layers`, signoff-3 |
| Static IR drop 0.8% engine, 1.2% top, 2% together | engine 0.653%, top 0.700%, both 1.353% (estimates: typical-only SRAM power) | sign-off ir and `make signoff-ir-share`, signoff-3 |
| Power at the workload (TT) | engine 62.1 mW, top with its engines 276.9 mW (estimates) | sign-off power, signoff-3 |
| Scan chains of about 1,000 flops at most | 36 chains: 32 of 876 or 877 engine flops, 3 of 879, 1 of 67 (APB) | `make scan-sim-LEVEL`, signoff-3 |

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R21) | written; R11 and R12 open (see the table), R13 closed in release 1.1 |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | frozen at c32753b; scan ports widened to one pair per chain after the freeze (b47b191) |
| Benches, coverage, mutants | top bench 12 runs, engine bench 11 runs; mutants 86.7% (engine) by the design's own bench; survivors and their proofs in doc/verification.rst |
| Sign-off of fec_engine | SIGNOFF PASS (signoff-3), and PASS with `--release` at 8250a73 |
| Sign-off of canberra_fec | SIGNOFF PASS (signoff-3), and PASS with `--release` at 8250a73 |
| Project's own scripts | all pass, the flat skew at 94.1 ps against 100 ps (signoff-3); nothing pending |
| Channels carry only the clock, monitor loop and power (R12) | open: signal nets of the reorder and the input bus still cross them; seven attempts in runs/channels.rst |
| Hand-off views | `make handoff` builds and reads back GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of both levels |

## Release

Version 1.1 is the layout of commit 8250a73. From one clean checkout of that
commit, with an empty build folder and the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` (run signoff-3) and `make handoff`
were run, and then `signoff run --release` at both levels: SIGNOFF PASS for
`fec_engine` and for `canberra_fec`, lock judged, and every project script
passing (runs/release-1.1.rst). Nothing is open among the specification's
targets that either the sign-off command or the project's scripts judge.
The SRAMs have typical-only timing and no layout in the kit, so every figure
through an SRAM is an estimate and the GDS holds a placeholder for each
memory. Review rows R11 (engine global route with congested edges) and R12
(signal nets still in the channels) stay open with their reasons.

Version 1.0 (commit 3991ff6, runs/release-1.0.rst) signed off both levels
with the flat skew open at 112.7 ps.

## Building and testing

The test command is

    make ci

which renders the documents, runs the model checks, both benches, the
function checks of the sign-off command at both levels, and the flow of the
engine with equivalence, early sign-off of both levels and the floorplan
and scan check. `.ci/run` installs what it needs and calls it.

Other targets: `make bench` (the twelve bench runs in the simulator),
`make bench-4state`, `make engine-bench`, `make synth-LEVEL`,
`make place-LEVEL`, `make views-fec_engine`, `make equivalence-LEVEL`,
`make early-LEVEL`, `make check-floorplan-LEVEL`, `make final-LEVEL`
(through GDS, ECO stages included), `make signoff-scripts`,
`make scan-sim-LEVEL`, `make xcheck-LEVEL`, `make cell-kinds`,
`make mutant-proofs`, `make handoff`, `make insertion-notes`,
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
