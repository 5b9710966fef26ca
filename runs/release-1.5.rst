Release 1.5
===========

Release 1.5 holds two designs at the 1.1 GHz grade, ``core_clk`` at 909 ps
under the long-life set-up. The base is release 1.4.1 unchanged. The
wide-bank derivative holds one ``fakeram7_256x256`` per APP bank instead of
two ``fakeram_256x128`` side by side, seven macros an engine and 33 in the
block, with the base's function, ports, clocks, benches and targets. It is
built with ``make VARIANT=wide`` and signed off under the names
``fec_engine-wide`` and ``canberra_fec-wide`` by the same configurations and
locked limits (specification, Wide-bank derivative).

Release runs
------------

A clean checkout with an empty build folder beside the locked limits built
both designs from the RTL. The derivative's layouts are those of commit
59deb9f; the base's stages have the same inputs at every commit of this
release, and its netlists and final DEFs equal release 1.4.1's byte for byte
(``make base-check``). The commits after 59deb9f change documents, the
pending list, the base check and the correlation's reading of the earlier
method, and no stage of either design. Each run had its own folder.

=====================================  ======================================================  ==============
Run                                    Verdict                                                 Time
=====================================  ======================================================  ==============
base, make signoff at c1207c4          every check and script passes but the engine's power    about 50 min
(signoff-10)                           and IR, stopped by the locked 256x256 rating, and what
                                       follows from them: the IR share script, the top's
                                       levels and the power records (tool rows)
derivative, make VARIANT=wide          SIGNOFF PASS at both levels, every project script but   47 min 16 s
signoff --record at 59deb9f            the top's spare reach (65.5 um against 60 um); exit 2
(signoff-11)
derivative, make VARIANT=wide          every view built and read back; the pin order matches   3 min 27 s
handoff                                doc/pin_order-wide.rst
fec_engine-wide --release              SIGNOFF PASS, 29 checks passed, record included         5 min 27 s
canberra_fec-wide --release            SIGNOFF PASS, 30 checks passed, levels and record       40 min 55 s
                                       included
make VARIANT=wide port-budgets         each hold budget at least 11.9 ps over its need         6 min 27 s
make VARIANT=wide power-top-workload   35.69 mW for the engine on the top's workload           2 min 13 s
make VARIANT=wide reset-sync-report    no path from the synchronizer is the top's worst        1 min 38 s
make VARIANT=wide flow-correlation     cannot run: the flow finds no hold path at FF to        --
                                       a 256x256 data input among sign-off's 20 worst
                                       hold ends
make VARIANT=wide repair-probe         FAIL: clock network power -9.81% with a group moved     --
make VARIANT=wide top-probe            FAIL: a group moved by five sites left +3.8 ps at SS    3 min 9 s
=====================================  ======================================================  ==============

The base's ``--release`` was not run, since its sign-off stays open on the
tool rows and a release admits nothing open.

The locked 256x256 rating
-------------------------

The locked engine limits, which both designs include, now rate
``fakeram7_256x256`` at 6 mW for IR. Sign-off stops the power check of the
base's engine with ``power.macro_mw: fakeram7_256x256 must be a macro of the
layout, with a power above zero``, and the IR check with it, so the base
engine's power, leakage and IR are not measured, the IR share script cannot
run, the top's levels check reads the engine's run as failed and the block's
power counts the top's own 16.87 mW alone. These stand as rows with a
'tool:' reason in tb/pending. ``make base-check`` stands in: the base's
layouts are release 1.4.1's, whose engine drew 68.16 mW and dropped 0.621%
(run signoff-9). Every other figure of the base's run equals release
1.4.1's.

Base against derivative
-----------------------

Figures of sign-off's runs signoff-10 and signoff-11, the project's scripts
on their parasitics, and ``make cell-kinds`` on the same layouts.

=======================================  ======================  ======================
Figure                                   Base                    Derivative
=======================================  ======================  ======================
macros, engine and block                 9 and 41                7 and 33
engine outline                           201.312 x 127.440 um    200.988 x 127.170 um
engine die area (goal 26,000 um2)        25,655 um2              25,560 um2
engine utilization                       60.51%                  60.34%
top outline                              581.850 x 365.310 um    580.824 x 364.770 um
top utilization                          52.66%                  52.75%
engine cells outside the spares          32,649                  32,143
top's cells outside the spares           15,253                  15,529
block cells outside the spares           145,849                 144,101
engine slew and fanout repair, final     5,690                   5,217
engine hold buffers, final               2,099                   2,237
setup at SS, engine and top              +51.9 and +19.8 ps      +32.4 and +20.3 ps
hold at FF, engine and top               +15.1 and +15.4 ps      +15.2 and +14.0 ps
flat setup at SS, hold at FF             +17.3 and +15.1 ps      +17.4 and +14.0 ps
flat skew at SS and FF                   80.9 and 49.1 ps        87.2 and 48.8 ps
insertion, engine and top shares         505.6 (277.1, 228.5)    513.8 (272.0, 226.7)
engine clock power, share run            --                      3.91 mW
engine power, share run                  68.16 mW (signoff-9)    62.82 mW
block power, share run                   289.53 mW (signoff-9)   268.04 mW
engine power, top's workload             37.40 mW                35.69 mW
engine and top leakage                   1.213 and 0.685 mW      0.954 and 0.689 mW
static IR, engine, top, together         0.621, 0.767, 1.388%    0.624, 0.968, 1.592%
SLVT share, engine and top               6.88% and 5.94%         6.80% and 5.53%
engine global route, edges over          77, 20 after repair     17, 6 after repair
engine global route wire                 391,080 um              371,652 um
engine clock trunk wire, M5 and M6       --                      3,022 and 3,406 um
mutants, top (all, control)              27/30, 18/20            26/30, 18/20
mutants, engine (all, control)           27/30, 19/20            27/30, 19/20
=======================================  ======================  ======================

The wider macro saves power and wire. The engine's two 256x256 banks take
the place of four 256x128 macros with four clock gates, and the engine's
macro power on the share run is 44.97 mW of its 62.82 mW. One lane column
faces both banks, so the rotator and the APP update no longer reach across a
macro pair, and global routing is 5% shorter. The cost is in slack: the
engine's worst setup path falls from +51.9 to +32.4 ps, and the flat
insertion rises by 8 ps, at a register of the monitor in the south band. The
top's static IR rises to 0.968% of its 1.2% share; its cause was not traced.
The engine's leakage falls with the SRAMs.

Engine floorplan and pin access
-------------------------------

Each 256x256 puts 512 data pins at 0.144 um on one edge, one in three M4
tracks. Both banks face one lane column. The first layout at the base's
column weights placed 38 um2 of cells in the 1,080 um2 FIFO column and
spilled the lane logic into the strip under bank 1 and the minima logic
under the minima SRAM; global routing left 18 edges over the adjusted
capacity there, 9 after its repair. The final weights are 0.6 for the FIFO
column, 3.5 for the lane column and 1.45 for the control column. Three more
causes were found on the way and fixed in the derivative's settings alone:

* With the rows cut at the halo, the rail on the halo's edge under the FIFO
  and bank 0 had no via up, since the SRAM grid ends the straps there. The
  rows now stop a row further from the SRAMs' feet and heads.
* A FIFO column of 5.7 um kept one pair of the core grid's M5 straps, and
  the FIFO's write clock root, 3.5 um along the rails from it, dropped 0.98%.
  The column now keeps two pairs; a lane column 1.1 um narrower than the
  final one left bank 1's edge 4.8 um from a pair, and a clock root there
  dropped 0.98% on VSS.
* The setup repair on the global routes remapped a gate to an AND5x1 that
  drove five loads 40 um away at 112 ps at SS. The derivative mends slew
  once more after that repair, and its routed clock repeater aim is 50 ps at
  FF, where three branch inputs that took 60.4 to 61.2 ps at SS read 51.5 to
  54.0 ps.

The derivative's global route still leaves 6 edges one track over the
adjusted capacity, all with free tracks, against the base's 20; the fullest
tiles of ``make doc-congestion-map`` lie in the strip under bank 1 at 92% of
their horizontal tracks (the base's at 105%). Detailed routing ends with no
violation. Placement keep-outs in the three corners were tried and had no
effect on the placement, and were left out.

Top
---

The derivative's top keeps the base's settings but two. The core reset
synchronizer's port enable moved 66 um west when the engine changed by a few
hundred cells, and its path to ``dec_valid`` became the top's worst at
-0.8 ps. Fixing its registers at the channel's mouth made the placement pull
the port gates after them and lost 171 ps. A region box at the south mouth
of the vertical channel, derived from the south engines' places, keeps the
three synchronizer registers there without fixing them, and the top kept
+20.0 ps at 15,640 cells in the flow. The east band's spare group found no
place beside the reorder SRAM, which stands 0.9 um further west, and now
stands east of it. ``make reset-sync-report`` on the release layouts:

===================================  ==================  ==================
Path, sign-off's netlists flat       Base                Derivative
===================================  ==================  ==================
``distribution`` register, um        295.2, 53.2         306.9, 52.9
``distribution`` to ``llr_ready``    +29.71 ps           +18.58 ps
``distribution`` to ``dec_valid``    +34.70 ps           +40.89 ps
``stage2`` to ``llr_ready``          +26.89 ps           +36.52 ps
``stage2`` to ``dec_valid``          +23.90 ps           +23.72 ps
top's worst setup path, flat         +17.29 ps           +17.47 ps
===================================  ==================  ==================

No path from the synchronizer is the top's worst at SS in either design;
in the derivative the enable's path to ``llr_ready`` is 1.1 ps from it. The
hold slacks of these paths at FF are 137 ps or more.

The top's spare reach is missed: the reorder's write data registers at the
east engines' edge lie 65.5 um from the nearest group. A group added there
took the top's hold at FF to +7.9 ps and its setup to +16.4 ps, and with the
moved group kept beside it the reach to the monitor's registers grew to
69.9 um; neither was kept.

Budgets and clocks
------------------

``make VARIANT=wide port-budgets``, worst over the four engines with the
shared clock path credited, in ps after the engine's mean clock arrival:

==============================  ======  ======  ========  ==============
Group                           SS      FF      Budget    Least margin
==============================  ======  ======  ========  ==============
``out_data``, ``out_valid``     +28.1   +5.5    -40       11.9 at SS
``mon_*``                       +32.0   +5.5    -45       13.0 at SS
``scan_out``                    -77.0   -35.8   -40       75.8 at FF
``scan_in``, earliest arrival   +82.3   +41.5   -40       81.5 at FF
==============================  ======  ======  ========  ==============

Every budget keeps at least 6 ps over its need, so the derivative keeps the
base's budgets. Its trees measure 272.0 ps below an engine's ``clk`` pin and
226.7 ps from ``clk`` to the pins, within the 330 and 240 ps of the split,
which the derivative therefore keeps (``constraints/insertion_split-wide.txt``).

What failed or went unchecked
-----------------------------

* The base's engine power and IR checks, and what follows from them, are
  stopped by the locked 256x256 rating (tool rows); its ``--release`` was not
  run.
* The derivative's ``make signoff`` exits 2 on the top's spare reach,
  65.5 um against 60 um.
* The derivative's engine global route leaves 6 edges over the adjusted
  capacity (R35).
* The derivative's top catches 26 of 30 mutants against 27; the extra
  survivor holds a 256x256 clock-gate enable at 1.
* ``make VARIANT=wide flow-correlation`` cannot run: the flow's timer finds
  no hold path at FF to ``u_app.u_app1.u_macro/wd_in[101]``, which sign-off
  lists among the engine's 20 worst hold ends; the cause was not traced. The
  base's correlation passes, every port path of each clock within 0.2 ps and
  the 20 worst ends within 0.6 ps.
* ``make VARIANT=wide repair-probe`` fails: with a spare group moved by five
  sites the engine's tree took 57 fewer buffers and 9.81% less clock power.
* ``make VARIANT=wide top-probe`` fails: with ``spare_g16`` moved by five
  sites the top kept +3.8 ps of setup at SS (+10 ps required) and +15.5 ps
  of hold; with one group added +20.4 and +13.9 ps. Cells stayed within
  -1.02% and +0.73%.
* The cell targets stay open in both designs.
* The derivative's design files name the base's functional SDC as their
  flow SDC, which sign-off notes; the modes that it judges name the
  derivative's.
* The locked main bench's race phase stays a listed miss in both designs;
  R11 and R12 stay open.
