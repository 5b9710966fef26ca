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
APB. The block holds 41 SRAM macros. Release 1.5 adds a derivative whose
engines hold one 256x256 SRAM per APP bank instead of two 256x128, 33 macros
in all, built and signed off beside the unchanged base.

![Top level after routing: four engines in a 2 x 2 array, the input SRAMs
in the west band, the reorder SRAM in the east band and the histogram SRAMs
under the vertical channel](doc/images/canberra_fec_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the verification is
described in [doc/verification.rst](doc/verification.rst), the project's
own sign-off scripts in [doc/signoff_scripts.rst](doc/signoff_scripts.rst),
and what chip integration needs in [doc/integration.rst](doc/integration.rst)
with the [pin order](doc/pin_order.rst) of the base and the
[pin order](doc/pin_order-wide.rst) of the derivative. Runs are recorded in
[runs/runs.rst](runs/runs.rst). The engine's layout is in
[doc/images/fec_engine_final.png](doc/images/fec_engine_final.png), and the
top's clock nets alone, coloured by layer, in
[doc/images/canberra_fec_clock.png](doc/images/canberra_fec_clock.png). The
derivative's pictures stand beside them with `-wide` in their names, and the
engines' routing usage in
[doc/images/fec_engine-wide_congestion.png](doc/images/fec_engine-wide_congestion.png)
and [doc/images/fec_engine_congestion.png](doc/images/fec_engine_congestion.png).

## Status

Release 1.5.1 mends two defects of the top level's RTL, which both designs
share: a RESTART written while the engines offered decision words passed an
old-chain word into the new chain, and the first access after `presetn`
could take the answer of an access that `presetn` had cut (design review,
R41 and R42). Each has a bench of its own, run in CI and by sign-off, that
fails on the RTL before the mend. Both tops are laid out again from the
mended RTL; the engines are unchanged, the base's still equal to release
1.4.1's byte for byte (`make base-check`). The wide-bank derivative takes one
256x256 SRAM per APP bank, built with `make VARIANT=wide` and signed off
under the names `fec_engine-wide` and `canberra_fec-wide` (specification,
Wide-bank derivative).

The layouts are those of commit 2539048. Each engine is judged by the
locked limits of its own name: `fec_engine`'s for the base, and
`fec_engine-wide`'s, which add the 256x256's power rating, for the
derivative. From a clean checkout of commit e902117 (the same stages),
beside the locked limits, `make VARIANT=wide signoff SIGNOFF_FLAGS=--record`
(run signoff-13) gave SIGNOFF PASS for both derivative levels with every
project script passing, the top's spare reach included, and exit 0. On the
same build, at commit 78febae, the base's `make signoff
SIGNOFF_FLAGS=--record` (run signoff-14) gave SIGNOFF PASS for both base
levels with every project script passing and exit 0. `signoff run
--release` passed on that build at both derivative levels at commit 1917833
(`fec_engine-wide` with 29 checks, `canberra_fec-wide` with 30) and at both
base levels at commit f848261 (`fec_engine` with 29, `canberra_fec` with 30),
the lock and the record judged.
The figures below come from runs signoff-13 and signoff-14 and the
project's scripts on the same build (runs/release-1.5.1.rst). Open: the top
probes of both designs, the base's `mon_*` hold budget margin (5.4 ps
against 6), the derivative's engine repair probe, global route overflow
(R35) and flow correlation, one mutant at the derivative's top, the cell
targets of both designs, the locked main bench's race phase at 909 ps, and
R11 and R12.

| Target | Base, 1.4.1 (signoff-9) | Base, 1.5.1 (signoff-14) | Derivative, 1.5 (signoff-11) | Derivative, 1.5.1 (signoff-13) |
|---|---|---|---|---|
| Macros, block | 41 | 41 | 33 | 33 |
| Throughput, at least 9,240 Mb/s | 9,472 Mb/s | 9,472 Mb/s | 9,472 Mb/s | 9,472 Mb/s |
| Cycles per position, at most 640 | 621.64 at the engine's share | 621.64 | 621.64 | 621.64 |
| Setup at SS, at least +20 ps engine, +10 ps top | +51.9 and +19.8 ps | +51.9 and +21.8 ps | +32.4 and +20.3 ps | +32.4 and +23.6 ps |
| Hold at FF, at least +10 ps | +15.1 and +15.4 ps | +15.1 and +14.6 ps | +15.2 and +14.0 ps | +15.2 and +13.7 ps |
| Flat setup and hold, not negative | +17.3 and +15.1 ps | +18.3 and +14.6 ps | +17.4 and +14.0 ps | +22.8 and +13.7 ps |
| Flat skew at SS, at most 95 ps | 80.9 ps | 81.5 ps (47.3 ps at FF) | 87.2 ps (48.8 ps at FF) | 77.7 ps (46.3 ps at FF) |
| Insertion at most 590 ps, engine 330, top 240 | 505.6 (277.1, 228.5) ps | 507.2 (276.8, 228.8) ps | 513.8 (272.0, 226.7) ps | 493.1 (275.8, 211.8) ps |
| Engine power on the share run, at most 70.4 mW | 68.16 mW | 68.16 mW | 62.82 mW | 62.82 mW |
| Block power on the share run, at most 299.2 mW | 289.53 mW | 289.24 mW | 268.04 mW | 267.68 mW |
| Engine power on the top's workload, at most 40.4 mW | 37.40 mW | 37.40 mW | 35.69 mW | 35.69 mW |
| Leakage, engine and top | 1.213 and 0.685 mW | 1.213 and 0.683 mW | 0.954 and 0.689 mW | 0.954 and 0.681 mW |
| SLVT at most 25% | 6.88% and 5.94% | 6.88% and 5.16% | 6.80% and 5.53% | 6.80% and 5.46% |
| Static IR 0.8% engine, 1.2% top, 2% together | 0.621%, 0.767%, 1.388% | 0.621%, 0.767%, 1.388% | 0.624%, 0.968%, 1.592% | 0.624%, 0.742%, 1.366% |
| Spare reach: engine 35 um, top 60 um, 80 spares by the register block | 29.4 and 47.9 um, 90 | 29.4 and 50.9 um, 105 | 31.3 um; top 65.5 um (missed); 90 | 31.3 and 56.0 um, 90 |
| Engine die area, goal 26,000 um2 | 25,655 um2 | 25,655 um2 | 25,560 um2 | 25,560 um2 |
| Engine global route, no overflow | 20 edges over (77 before repair) | 20 (77), same engine | 6 edges over (17 before repair), open | 6 (17), same engine, open |
| Flow and sign-off within about 5 ps, 20 worst endpoints and port paths of each clock | 0.6 ps; ports 0.15 ps | 0.6 ps; ports 0.2 ps, each clock | cannot run (open) | cannot run: as in 1.5, no flow hold path at FF to a 256x256 data input (open) |
| Engine hold budgets at least 6 ps over their need | 15.2 ps at least | missed: 5.4 ps at `mon_*` at SS | 11.9 ps at least (out_data at SS) | 7.3 ps at least (out_data at SS) |
| Top stable: a group moved and one added | +20.2/+15.7 and +20.5/+15.4 ps | missed: cells -2.38% and -4.34% (timing +20.0/+12.7 and +20.0/+15.1 ps) | missed: moved +3.8/+15.5 ps | missed: added +1.1/+12.4 ps (moved +20.4/+15.1 ps, cells +0.40% and +0.65%) |
| Engine repair stable: a group moved | -0.20% and +0.43% cells | as 1.4.1, same engine | missed: clock power -9.81% | as 1.5, same engine |
| Mutants, top and engine (27/30 and 18/20, 27/30 and 19/20) | as bound | top 27/30 and 19/20, engine 27/30 and 19/20 | top 26/30 (missed by one) and 18/20 | top 26/30 (missed by one) and 19/20, engine 27/30 and 19/20 |
| Placed cells outside the spares: 32,000, 15,000, 143,000 | 32,649, 15,253, 145,849 | 32,649, 15,754, 146,350 | 32,143, 15,529, 144,101 | 32,143, 15,175, 143,747 |

The sign-off figures are those of `signoff run` in `make signoff`; the flat
figures are the project's scripts on sign-off's parasitics in the same run.
The SRAMs have typical-only models, so every figure through an SRAM, power
included, is an estimate. The base's top holds its core reset synchronizer
in the derivative's box from this release and one spare group more, which
cost about 300 cells of repair; its top probe misses on cells, the repairs
trading slew repair against timing repair over every band, and the
derivative's on the added group, which sits on the path from the stager to
`llr_ready` (runs/release-1.5.1.rst).

What is closed and what is open:

| Item | State |
|---|---|
| Specification, interface, review table (R1 to R42) | written; R11, R12 and R35 (the derivative's global route overflow) open |
| Reference model, code script, vectors | `make model-check` and `make vectors-check` pass |
| RTL | frozen but for the two mends of release 1.5.1 in the top's reorder and APB crossing; the derivative differs only in its bank memory (`rtl/wide`, checked by `make wide-check`) |
| Benches, coverage, mutants | the locked benches pass on both designs; the restart and APB benches pass on both and fail on the RTL before the mends (their self-tests); the main bench's race phase is a listed miss at 909 ps for both; the derivative's top catches 26 of 30 mutants against the base's 27, its extra survivor a power-only clock-gate enable of the 256x256 |
| Sign-off of the derivative | SIGNOFF PASS at both levels and every project script (signoff-13), `make signoff` exit 0; `--release` PASS at both levels |
| Sign-off of the base | SIGNOFF PASS at both levels and every project script (signoff-14), `make signoff` exit 0; `--release` PASS at both levels |
| Probes and correlation | open: both top probes, the base's `mon_*` hold budget margin, the derivative's engine repair probe (clock power -9.81%, release 1.5), and the derivative's flow correlation, which cannot run on a 256x256 hold end |
| Cell targets | open at both designs |
| Channels carry only the clock, monitor loop and power (R12) | open, as in release 1.1 |
| Metal-only ECO path | the ECO stage and its checks run on a probe in CI (`make eco-probe-ci`), with release 1.3's change list on its own base |
| Hand-off views | `make handoff` and `make VARIANT=wide handoff` build and read back the views of both designs |


## Release

Version 1.5.1 mends the top's reorder and APB crossing in both designs and
lays out both tops again; the engines are those of release 1.5. Its layouts
are those of commit 2539048. From one clean checkout of commit e902117 beside
the locked limits ran `make signoff SIGNOFF_FLAGS=--record` (run signoff-12)
and `make VARIANT=wide signoff SIGNOFF_FLAGS=--record` (run signoff-13); the
checkout then moved to commit 1917833, which changes documents, the pin
order documents and the top probe's settings and no stage, and there ran
`make handoff`, `make VARIANT=wide handoff` and `signoff run --release` at
both derivative levels on the same build. The base's run signoff-12 could not
measure the engine's power and IR, which the engine limits then stopped on
their rating of the derivative's 256x256. Commit 78febae copies the
corrected locked limits and has each engine configuration include those of
its own variant; on the same build it ran the base's `make signoff
SIGNOFF_FLAGS=--record` (run signoff-14) and `make power-top-workload`, and
commit f848261, which records signoff-14, the base's `signoff run --release`
at both levels (runs/release-1.5.1.rst). The later commits change documents
only.

Version 1.5 holds the base, the layouts of release 1.4.1, and the wide-bank
derivative, the layouts of commit 59deb9f. From one clean checkout beside the
locked limits ran `make VARIANT=wide signoff SIGNOFF_FLAGS=--record` (run
signoff-11), `make VARIANT=wide handoff` and `signoff run --release` at both
derivative levels, and the base's `make signoff` (run signoff-10) on the same
build (runs/release-1.5.rst). The later commits change no stage of either
design. The base keeps its release 1.4.1 records and pending rows, with tool
rows added for the locked 256x256 rating.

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
112.7 ps. Versions 1.0 to 1.3 ran at 1.0 GHz, and 1.4 to 1.5.1 at 909 ps.
Version 1.5 adds the derivative beside 1.4.1's base, and 1.5.1 mends the
top's RTL in both. Every version stays buildable from its commit, release
1.3 with its base design and change list. Every release before 1.4.1 was signed off with the
port budgets read from a reference register, which sign-off read 46 ps too
leniently at the top's outputs at SS.

## Building and testing

The test command is

    make ci

which renders the documents, checks that the design files state the
grade's period, runs the model checks, the four benches with the top's main
bench and its injected faults, the listed misses of the grade (each must
still fail as listed), the race bench, the restart and APB benches and the
normalization loop check with their self-tests, the register file and reorder SRAM gate checks and their
self-tests, the self-tests of the flow correlation table and of the power
figure reader, the ECO chain on its probe, the function checks of the
sign-off command at both levels, and the flow of the engine to its routed
netlist with equivalence, early sign-off of both levels, the floorplan and
scan check and the scan shift simulation. For the derivative it runs the
design file and RTL checks (`make wide-check` with its self-test), the
engine's flow through placement with equivalence and the floorplan check,
the project's bench runs and the race, restart, APB and loop checks on its
file set, and
sign-off's function checks of both its levels without the mutants, which
its whole sign-off runs. `.ci/run` installs what it needs
and calls it.

Other targets: `make bench` (the twelve bench runs in the simulator),
`make top-main-bench`, `make top-main-bench-inject`, `make top-main-bench-netlist NETLIST=...`,
`make grade-misses`, `make alarm-race-check`, `make restart-word-check`, `make apb-cut-check`,
`make norm-loop-check`, `make period-check`,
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
`make insertion-notes`, `make clock-split`, `make doc-pictures`, `make doc-clock-picture`,
`make doc-congestion-map`, `make reset-sync-report`, `make base-check`, `make wide-check`, and
`make signoff`, which rebuilds both levels to GDS and runs the sign-off
command and the project's own scripts (`SIGNOFF_FLAGS=--record` writes the
figures into runs/signoff.csv). Results go to `build/`, which should be a
link to a folder outside the checkout. Every target takes `VARIANT=wide` for
the derivative, whose results go to `build/wide/`.

The project needs the installed sign-off command `signoff` (its
configurations are `signoff/fec_engine.toml` and `signoff/canberra_fec.toml`,
with the locked limits beside them), the team's synthesis, layout,
simulation and equivalence tools (see [tools/README.rst](tools/README.rst)
for versions and which tool runs each step), and the open tools OpenROAD,
Verilator, Yosys, KLayout, ImageMagick and Python 3 with NumPy and docutils.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, SRAM, clock-gate and synchronizer wrappers; `rtl/wide` the derivative's bank memory |
| `tb/` | self-checking testbenches, port assertions, behavioural SRAM models (`tb/wide` the 256x256's), mutant proofs, the pending list |
| `model/` | bit-exact reference model, code script, vector generator |
| `tests/cases/` | generated bench vectors (see its README) |
| `constraints/` | SDC by level and mode, the derivative's with `-wide` in their names, the grade's period, long-life set-up |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO with release 1.3's change list and the ECO probe, repair probe, GDS and hand-off scripts |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset, sign-off scripts, base-layer check, records, hand-off reports |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | make includes and scripts that name the team's tools |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, review, verification, integration notes, pin order |
