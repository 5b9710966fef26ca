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

![Top level after placement: four engines in a 2 x 2 array with the input
SRAMs in the west band, the reorder SRAM in the east band and the histogram
SRAMs under the vertical channel](doc/images/canberra_fec_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. RTL, reference model, testbench, constraints
and the flow through placement exist for both levels, and both levels are
placed at 1.0 GHz. Clock trees, routing, GDS and the full sign-off runs are
not done yet.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput of the block, at least 8,400 Mb/s | 8,610 Mb/s | bench `workload`, commit 6c5dce2 |
| Cycles per position and engine, at most 640 | 624.4 | bench `workload`, commit 6c5dce2 |
| About 21,000 cells per engine (sign-off bar 42,000 x 1.5) | 23,599 after synthesis, 36,621 after placement | synthesis and placement, commit 6c5dce2 |
| About 13,000 cells of the top's own (bar 26,000 x 1.5) | 6,608 after synthesis, 14,652 after placement | synthesis and placement, commit 6c5dce2 |
| Starting utilization 54% (engine) | 54.0% at the floorplan, 60.0% after placement | floorplan, commit 6c5dce2 |
| Starting utilization 52% (top) | 52.0% at the floorplan, 52.5% after placement | floorplan, commit 6c5dce2 |
| Outline near 1.6:1 | engine 197.0 x 123.1 um, top 577.6 x 361.0 um (1.60 each) | floorplan, commit 6c5dce2 |
| Channels between engines at most 12 um | 10.8 um both ways | floorplan, commit 6c5dce2 |
| Setup at SS, derated, within 5% of the period at placement | engine +81.0 ps, top +36.5 ps (ideal clocks) | placement, commit 6c5dce2 |
| SLVT at most 25% of cells | engine 1.5%, top 1.2% (synthesized netlists) | synthesis, commit 6c5dce2 |
| Insertion delay at most 590 ps, skew 100 ps | not measured (no clock tree yet) | |
| Static IR drop at most 2% per rail | not measured | |
| Maximum transition 100 ps data, 60 ps clock | not measured after a clock tree | |

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R18) | written |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | bench passes all twelve runs in Verilator and in the four-state simulator |
| Sign-off lock, design, bench, coverage, mutants | pass at both levels (CI) |
| Equivalence of the placed engine netlist and the top's synthesized netlist with the RTL | pass (CI) |
| Early sign-off of both levels | pass (CI) |
| Floorplan and scan check | passes on both placed levels, fails on its bad inputs (CI) |
| Clock trees, routing, GDS, views from the routed engine | open |
| Full sign-off runs, project's own sign-off scripts | open |
| RTL freeze | not declared |

## Building and testing

The test command is

    make ci

which renders the documents, runs the model checks, the bench, the function
checks of the sign-off command at both levels, and the flow through
placement of the engine with equivalence, early sign-off of both levels and
the floorplan check. `.ci/run` installs what it needs and calls it.

Other targets: `make bench` (the twelve bench runs in Verilator),
`make bench-4state`, `make synth-LEVEL`, `make place-LEVEL`,
`make views-fec_engine`, `make eqcheck-LEVEL`, `make early-LEVEL`,
`make check-floorplan-LEVEL`. Results go to `build/`, which should be a link
to a folder outside the checkout.

The project needs the installed sign-off command `signoff` (its
configurations are `signoff/fec_engine.toml` and `signoff/canberra_fec.toml`,
with the locked limits beside them), the team's synthesis, layout,
simulation and equivalence tools (see [tools/README.rst](tools/README.rst)
for versions and which tool runs each step), and the open tools OpenROAD,
Verilator, Yosys, KLayout and Python 3 with NumPy and docutils.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking top-level testbench, port assertions, behavioural SRAM models |
| `model/` | bit-exact reference model, code script, vector generator |
| `tests/cases/` | generated bench vectors (see its README) |
| `constraints/` | SDC by level and mode, long-life set-up |
| `flow/` | floorplan, power grid, scan and placement scripts |
| `scripts/` | the project's own floorplan and scan check |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | make includes and scripts that name the team's tools |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review |
