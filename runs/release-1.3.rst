Release 1.3
===========

Release 1.3 designs spare cells into both levels and makes the first change
request after release, the signal-degrade alarm register ALARM at offset
0x028, as a metal-only ECO on the top. The layout is that of commit a119e6f.
The base of both levels is built from the base design (``base/`` holds the
register block of release 1.2.1) with spare cells, and the ECO stage then
applies the change list ``flow/canberra_fec.eco`` to the top's final
database. The engine takes no change.

The base was signed off on its own at commit e6e1261, before the RTL took
the alarm (run signoff-6). The release was built from one clean checkout of
a119e6f beside the locked limits, with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record`` (run signoff-7) built the base and
the ECO and signed off both levels. Its project scripts of the top could not
run there, because the freshness check expected one layout in the top's
sign-off run, which from this release also reads its base for the frozen
check. Commit a176877 mends the check alone, and the scripts, ``make
handoff`` and ``signoff run --release`` at both levels were then run on the
same build, each into its own folder. The lock was judged in every sign-off
run and passed.

==========================  ============================================================  ==============
Run                         Verdict                                                       Time
==========================  ============================================================  ==============
make signoff, base at       SIGNOFF PASS at both levels; every project script passes      55 min 33 s
e6e1261 (signoff-6)
make signoff at a119e6f     SIGNOFF PASS at both levels; the base-layer check, the        59 min 54 s
(signoff-7)                 ECO's equivalence, the spare reach, scan shift and reset
                            checks pass; the top's timing scripts and IR share cannot
                            run (exit 2)
project scripts at a176877  every one passes on the same build                            not timed
fec_engine --release        SIGNOFF PASS, 29 checks passed; the main bench alone          6 min 30 s
                            catches 27 of 30 and 19 of 20 in control logic
canberra_fec --release      SIGNOFF PASS, 31 checks passed, frozen, levels and record     50 min 49 s
                            included; the main bench alone catches 27 of 30 and 18 of
                            20
make handoff                first run stopped at the pin order check, since the 34        2 min 47 s
                            ``dec_`` pins lie 0.096 um south of release 1.2.1's; after
                            ``make pin-order`` every view built and read back             0 min 12 s
==========================  ============================================================  ==============

The sign-off command read:

========================  ==============  ==============  ==============  ==============
Figure                    fec_engine,     canberra_fec,   fec_engine,     canberra_fec,
                          base            base            release         release
========================  ==============  ==============  ==============  ==============
placed cells              34,952          16,461          34,952          16,461
standard-cell area        5,367.0 um2     2,458.7 um2     5,367.0 um2     2,458.7 um2
utilization               60.79%          52.62%          60.79%          52.62%
setup, SS                 +46.9 ps        +34.6 ps        +46.9 ps        +34.7 ps
hold, FF                  +12.8 ps        +14.5 ps        +12.8 ps        +14.5 ps
power at the workload     63.84 mW        271.43 mW       63.84 mW        271.43 mW
static IR drop, VDD       0.579%          0.719%          0.579%          0.719%
mutants, all and control  27/30, 19/20    27/30, 18/20    27/30, 19/20    27/30, 18/20
========================  ==============  ==============  ==============  ==============

In run signoff-6 sign-off's RTL check proved the base netlists equal to the
RTL of release 1.2.1, the spares changing no function: at the top all 68
outputs and 2,709 registers' next states by proof, and in the engine all 89
outputs and 7,017 of 7,025 registers' next states, the rest resting on 64
random runs of 20,000 cycles with no difference, as in release 1.2.1. The
base engine's routed netlist was also proved equal to its RTL by the
project's equivalence check (``make equivalence-fec_engine``, on the same
layout in the spare cell build), which was not run on the top's base.

The base's top ran the locked bench as its main bench, and the release's the
new main bench, which repeats it and tests ALARM (record Verification,
section Top main bench). The top's frozen check against the base read, in
run signoff-7: ports, clock tree, placement, base layers, pins, pin order and
outline all with 0 changes, and the figures cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 46.

The project's scripts read, on sign-off's parasitics of the release build:

.. code-block:: text

   check: clk flat insertion, worst at u_reorder.write_data[45]$_DFF_P_/CLK    493.7 ps  limit   590  within
   check: clk flat skew                                                  76.2 ps  limit   100  within
   check: clk flat skew                                                  45.9 ps  limit   100  within   (FF)
   check: u_engine0/clk insertion from clk                              209.4 ps  limit   240  within
   check: u_engine0 insertion below its clk pin, 7045 sinks             282.3 ps  limit   330  within
   check: flat func SS    setup 36.1 ps, hold 30.3 ps
   check: flat func FF    hold 12.8 ps
   check: flat shift SS   setup 4487.4 ps, hold 30.3 ps
   check: flat shift FF   hold 12.8 ps
   PASS SLVT share fec_engine: 3.20% of 34952 standard cells, limit 25%
   PASS SLVT share canberra_fec: 4.16% of 16461 standard cells, limit 25%
   PASS clock trunk layers fec_engine: 171 trunk nets, 0 misses, trunk layers M5-M6
   PASS clock trunk layers canberra_fec: 143 trunk nets, 0 misses, trunk layers M6-M7
   PASS IR drop share: 1.298% for both levels, limit 2.0%
   PASS check_metal_only: 0 differences from the base after 172.2 s
   run_netlists.sh: canberra_fec exit 0 (EQUIVALENT)
   scan-sim: fec_engine: 8 of 8 chains deliver the pattern at their reported length
   scan-sim: canberra_fec: 36 of 36 chains deliver the pattern at their reported length

The flat timing lines are shortened from the script's tables: every mode and
corner passed with no negative slack, and the clock slew script passed at
every level, mode and corner. The base (run signoff-6) read the same flat
skew and insertion, flat setup 36.2 ps, and passed the same scripts. The
top's scan shift ran on its netlist after the ECO.

Spare cells
-----------

The spares stand in fixed groups of 17 (specification, section Spare
cells). ``make spare-reach`` read, on the final DEFs of the release build:

==================================  ====================  ====================
Figure                              fec_engine            canberra_fec
==================================  ====================  ====================
groups, spare cells                 20, 340               25, 425
share of the placed cells           1.0%                  2.6%
register to nearest group, worst    29.6 um (limit 35)    52.7 um (limit 60)
register to nearest group, mean     13.6 um               18.0 um
spares within 50 um of u_regs and   --                    90 (at least 80)
u_apb, ties aside
leakage of all spares               0.037 uW              0.046 uW
spares' power at the workload       24.6 uW               30.6 uW
==================================  ====================  ====================

The spare flops' clock pins join ``clk`` before the tree stage. The tree
balances them as registers, and the ECO needs no change to the tree. On the
layouts of the base the spares draw 24.6 uW in an engine and 30.6 uW at the
top on the sign-off workloads, nearly all of it the flops' clock pins at
about 1.23 uW a flop, and the top's
skew at FF in the flow's tree report rose from 23.5 ps to 26.0 ps with them,
while the engine's and the top's at SS did not move (scratch probes on the
base layouts, with and without the spare flops counted). No
spare flop is on a scan chain. Their stuck-at faults, with those of the
other spares, cannot be tested: 2,000 of 245,170 pin faults in an engine
(0.82%) and 2,500 of 98,024 at the top (2.55%), a count from the netlists
with no pattern generator run.

Cells by kind, from ``scripts/records/cell_kinds.py`` on the release build,
at final:

=================================  ============  ============
Kind                               fec_engine    canberra_fec
=================================  ============  ============
spare cells                        340           425
clock tree buffers                 500           269
slew and fanout repair             4,282         7,217
timing repair                      4,220         1,039
hold buffers                       2,382         835
synthesized logic                  15,837        3,797
cells outside the spares           34,612        16,036
cells in all                       34,952        16,461
=================================  ============  ============

The top's cells outside the spares stay under release 1.2.1's 16,536. The
engine's rise from 32,034 to 34,612, almost all of it timing repair (4,220
cells against 840) and 56 more clock tree buffers. The groups, placed before
the logic, changed the placement, and the placement's timing repair then
kept a buffering step of about 2,900 buffers that it took back in release
1.2.1 (rows 2b and 2bx of the repair's table). Run without spares, the same
stages repeat release 1.2.1's placement exactly, and a single group in an
empty corner was enough to flip the step. Two scratch layouts of the engine
were tried against it: the groups placed after the placement's repair gave
32,628 cells outside the spares and 37.03 mW on the top's workload, and with
the spare flops also joined to the tree's leaves after the tree stage,
32,384 cells and 36.91 mW. Both drew more power than the base, so the base
stands as built, and the cell targets stay open.

The metal-only change
---------------------

The change list takes 19 spares of three groups beside the register block
and cuts and joins the nets below. The stage tied off 6 inputs that the
change left open, among them those of the two base gates that spares
replace on their nets, and left no routing marker. Each base net was chosen
by its function in the base netlist.

=======================  ===========================================================
Spares                   Function
=======================  ===========================================================
group g01, 6 cells       the word address 0x028 from the address register
                         (NOR2, NAND2 and OAI21 as NAND2, and an inverter)
group g04, 8 cells       SD: the set term from the shift start and the entry
                         register, the hold term, the reset and the flop
                         ``spare_g04_flop_0``, whose output a spare buffer drives
group g02, 5 cells       the read data bit 0 and the error of the access, in
                         place of the inverter ``_09708_`` and the AO21
                         ``_11292_``
=======================  ===========================================================

Of the 90 spares within 50 um of the register block, 71 are left, and the
change used 21% of them. The flow's timing of the top, each layout on its
own extraction (``make eco-timing-canberra_fec``), in ps:

======  ==============  ==============  ==============  ==============
Corner  Setup, base     Setup, ECO      Hold, base      Hold, ECO
======  ==============  ==============  ==============  ==============
SS      +34.1           +36.9           +39.2           +39.4
FF      +266.1          +266.0          +14.5           +14.5
======  ==============  ==============  ==============  ==============

``make check-metal-only`` compared the ECO'd top with its base in the
release build. Every cell of the DEFs keeps its name, master, status, place
and orientation, the 325 pins are unchanged, the 18 layers below M1 (well, fin,
active, gate, gate cut, the implant and threshold layers, local interconnect,
V0 and the kit's other base layers) are empty by XOR in 97.8 s with 8
threads, all 3,288,387 components, fill included, agree, the engine's GDS is the same file and the same cell in both tops,
and the top's abstract is unchanged. ``make check-metal-only-selftest``
failed the check on a cell moved by one site, on an INVx1 made INVx2 and on a
fin shape added, stopped it on a fin layer taken out of both layouts, and
passed the clean pair (5 of 5 cases, on the same layouts in the main build).
``make eco-change-selftest`` stopped the stage on each of its four bad
change lists.

``make equivalence-eco`` proved the ECO'd netlist equal to the release RTL
in two steps: the release synthesis equal to the RTL (EQUIVALENT, exit 0),
then the ECO'd netlist equal to that synthesis with ``scan_en`` held at 0
and the scan outputs off both sides (EQUIVALENT, exit 0). A single proof of
the routed top against the RTL ended undecided in three tries. The base
netlist in place of the ECO'd one was refused (NOT-EQUIVALENT, exit 1, on
``apb_pslverr``). Sign-off's own equivalence and RTL checks passed on the
ECO'd netlist, 2,710 registers of 2,710 each.

The ALARM flop is on no scan chain, and shifts in its functional next state.
The flop, the six cells in front of its D pin and the buffer behind it hold
about 56 pin faults, 0.06% of the top's own, which only patterns through the
register's function reach. The decode, read and error gates stay observable
through ``access_rdata[0]`` and ``access_error``.

Power on both workloads
-----------------------

==============================================  ==========  ==========  ==========
Power                                           1.2.1       1.3         Bound
==============================================  ==========  ==========  ==========
engine, share run (sign-off)                    63.39 mW    63.84 mW    64.0 mW
block, each engine at its share run             269.35 mW   271.43 mW   272.0 mW
engine, top's workload at ``u_engine0``         36.45 mW    36.81 mW    36.8 mW
==============================================  ==========  ==========  ==========

The engine on the top's workload was measured with a scratch copy of the
engine's configuration whose main bench is the top's (``signoff run --only
power``), on the release build. It misses its bound by 0.01 mW. Split by
group on the base's layouts (``scripts/records/power_groups.py`` on the same
kind of run), its clock network draws 2.08 mW against 1.66 mW in release
1.2.1, timing repair cells 0.50 mW against 0.13 mW and slew and fanout
repair 0.81 mW against 1.23 mW, while the spares draw 0.025 mW.

Flow and sign-off correlation
-----------------------------

``make flow-correlation`` on the release build times each level's final
database, the top's after the ECO, at sign-off's 20 worst endpoints. The
largest gap to sign-off is 5.7 ps at SS in the engine, at
``u_loader.odd_pending[0]``, where the flow reads 78.1 ps against 83.8 ps;
the other 19 engine endpoints lie within 0.7 ps. At the top it is 2.2 ps at
SS, and at FF 0.1 ps in the engine and 0.0 ps at the top.

What failed or went unchecked
-----------------------------

* The first ``make signoff`` at a119e6f ended with exit 2: both levels
  signed off, but the top's timing scripts and IR share could not run on a
  run that names two layouts. They passed after a176877, on the same build.
* A scratch sign-off of the ECO'd top before the release found the
  gate-level check failing on the new main bench from the second random
  start, which the engine's arming flag answers (a119e6f). That run was then
  killed by the kernel for memory when the release run's top sign-off
  started beside it, after its other checks had passed.
* The engine's power on the top's workload misses 36.8 mW by 0.01 mW, and
  the three cell targets stay open.
* No pattern generator was run; the test cost of the spares is a count of
  pin faults.
* The base's own top sign-off ran the locked top bench, as the base has no
  ALARM register.
