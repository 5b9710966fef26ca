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
described in [doc/verification.rst](doc/verification.rst) and the project's
own sign-off scripts in [doc/signoff_scripts.rst](doc/signoff_scripts.rst).
Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Status

The design is not signed off. Both levels are routed with a GDS at 1.0 GHz,
and the RTL is frozen at commit c32753b. The engine's whole sign-off run
passed every check but record, whose figures are now in runs/signoff.csv.
The top's last whole run failed on six checks, of which structure, crossings
and electrical have since passed; IR drop, levels and record stay open in
signoff/pending with the project's own misses.

| Target (specification) | Measured | Run |
|---|---|---|
| Throughput of the block, at least 8,400 Mb/s | 8,610 Mb/s | bench `workload`, commit c32753b |
| Cycles per position and engine, at most 640 | 624.4 | bench `workload`, commit c32753b |
| About 21,000 cells per engine | 23,599 after synthesis, 42,681 routed | synthesis and final layout, commit c08b4ac |
| About 13,000 cells of the top's own | 6,608 after synthesis, 17,912 routed | synthesis and final layout, commit c08b4ac |
| Starting utilization 54% (engine), 52% (top) | 54.0% and 52.0% at the floorplan, 62.6% and 52.7% routed | floorplan and final layout, commit c08b4ac |
| Outline near 1.6:1 | engine 197.0 x 123.1 um, top 577.6 x 361.0 um | floorplan, commit c08b4ac |
| Channels between engines at most 12 um | 10.8 um both ways | `make signoff-utilization`, commit c08b4ac |
| Setup and hold at SS and FF, derated, extracted | engine +21.8 ps and +16.7 ps (sign-off); top +14 ps and +16 ps (sign-off slack run) | engine whole run on the layout of c08b4ac; top `--only slack,electrical` at c08b4ac |
| Flat setup and hold across the hierarchy | no negative slack at SS and FF, both modes | `make signoff-flat-timing`, flow parasitics, commit c08b4ac |
| Insertion delay at most 590 ps flat | 432.7 to 504.2 ps | `make signoff-clock-insertion`, flow parasitics, commit c08b4ac |
| Skew at most 100 ps flat | 128.4 ps (miss) | as above |
| Maximum transition 60 ps on clock pins, every corner and mode | pass (at most 60 ps at every tree pin) | `make signoff-clock-slew`, flow parasitics, commit c08b4ac |
| Maximum transition 100 ps on data | engine pass; top pass after the ECO | sign-off electrical |
| SLVT at most 25% of cells | engine 2.90%, top 27.67% (miss) | `make signoff-slvt-share`, commit c08b4ac |
| Clock trunks on M5-M6 (engine), M6-M7 (top) | engine pass; top 36 of 273 trunk nets below M6 (miss) | `make signoff-clock-layers`, commit c08b4ac |
| Static IR drop 0.8% engine, 1.2% top, 2% together | engine 0.654%; top 3.50% (miss) | engine whole run; top whole run on the layout before c08b4ac's last ECO |
| Power (TT, workload) | engine 62.1 mW | engine whole run on the layout of c08b4ac |

Flow parasitics are the router's own extraction at the final stage; they
are development figures until whole sign-off runs of both final layouts
exist.

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R19) | written |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL of both levels at full size, LANES = 32 | frozen at c32753b; top bench passes all twelve runs in Verilator and in four states; engine bench passes its ten runs |
| Sign-off lock, design, bench, coverage, mutants | pass at both levels (CI); survivors listed in doc/verification.rst |
| Equivalence, early sign-off, floorplan and scan check | pass (CI) |
| Scan shift simulation and four-state reset check | pass at both levels, fail on damaged netlists |
| Clock trees, routing, GDS, engine views | done at both levels, no route DRC marker |
| Engine whole sign-off | every check but record passed; record row now written |
| Top whole sign-off | open: IR drop 3.5%, levels, record (signoff/pending) |
| Project's own scripts | open: flat skew, top SLVT share, top trunk layers, IR share (signoff/pending) |
| Top channels carry only clock, monitor loop and power (R12) | open: the routed top also runs signal wires through both channels |

## Building and testing

The test command is

    make ci

which renders the documents, runs the model checks, the bench, the function
checks of the sign-off command at both levels, and the flow through
placement of the engine with equivalence, early sign-off of both levels and
the floorplan check. `.ci/run` installs what it needs and calls it.

Other targets: `make bench` (the twelve bench runs in Verilator),
`make bench-4state`, `make synth-LEVEL`, `make place-LEVEL`,
`make views-fec_engine`, `make equivalence-LEVEL`, `make early-LEVEL`,
`make check-floorplan-LEVEL`, `make final-LEVEL` (through GDS),
`make signoff-scripts`, `make scan-sim-LEVEL`, `make xcheck-LEVEL`, and
`make signoff`, which rebuilds both levels to GDS and runs the sign-off
command and the project's own scripts. Results go to `build/`, which should
be a link to a folder outside the checkout.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset, sign-off scripts |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | make includes and scripts that name the team's tools |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review |
