Release 1.5.1
=============

Release 1.5.1 mends two defects of the top level's RTL, which the base and
the wide-bank derivative share, and lays out both tops again. The engines,
their RTL and their layouts are those of release 1.5. The grade, the
constraints, the locked limits and the engines' views are unchanged.

The defects
-----------

Restart against offered decision words (R41). An engine keeps an offered
decision word across ``cfg_restart`` until ``out_ready`` takes it. The
reorder held its grants while ``restart_hold`` was high, and its
``restart_clear`` set the write columns back to 0. Once the hold ended the
reorder granted the old word and stored it as column 0 of the new chain. The
new chain's output frame 0 then began with the two halves of an old-chain
word, and every later word of that chain came two words late. With the
output held not ready until the reorder and both input buffers were full,
the first word of the new chain was again an old-chain word. The reorder now
grants every offered word while a restart is in progress, whether or not
its slot has room, and drops it: a flop (``dropping``) marks the grants given
under the hold, and a granted word so marked is neither captured nor
written.

APB access cut by ``presetn`` (R42). The APB side keeps nothing across its
own reset, and the core side, which ``presetn`` does not reset, could still
hold an access that the reset cut, such as a histogram read waiting for the
clearing after a core reset. When that access ended, its acknowledge
answered the first access after ``presetn``: a read of ID returned
0x00000000, the cleared histogram word, and a write of FIXED_NORM completed
without an error and was lost. The core now marks an access whose request
falls before it is done (``cut``), ends it without an acknowledge, and then
captures the next request.

Both are tested by benches of their own, run in CI and as extra benches of
the top's sign-off (verification, Directed benches). On the RTL before the
mends (838b284) every run but the control fails:

====================================  =============================================================
Run                                   Message on the RTL before the mends
====================================  =============================================================
restart_word_tb, ready                decoded word 0 (frame 0, chain 0, word 0) is 0x7d16e021,
                                      expected 0x6eaa3d1d
restart_word_tb, boundary             35 of 46 points fail, the first at point 2
                                      (0xf8192cca for 0x6eaa3d1d)
restart_word_tb, stalled              decoded word 0 is 0xf184e195, expected 0x6eaa3d1d
apb_cut_tb, read                      ID reads 0x00000000, expected 0xcbfec001
apb_cut_tb, write                     0x020 reads 0x00000061, expected 0x00000023
====================================  =============================================================

On the mended RTL every run passes, in the base and in the derivative. The
self-tests revert each mend in a copy of the RTL and require the same
failures, and they run in CI.

New layouts of the tops
-----------------------

The mended RTL re-rolled both tops' placements. Flow figures of the routed
tops (runs table, rows mend-1 to mend-5):

=====================================================  ==========  ========  =============
Top layout                                             Setup, SS   Hold, FF  Spare reach
=====================================================  ==========  ========  =============
base, release 1.5 settings                             +20.1 ps    +15.7 ps  74.1 um
base, group at (212, 44) um                            +10.3 ps    +15.1 ps  50.7 um
base, group at (220, 40) um                            -7.0 ps     +15.5 ps  --
base, group at (212, 44) um and synchronizer box       +21.9 ps    +14.6 ps  50.9 um
derivative, release 1.5 settings                       +20.8 ps    +11.9 ps  60.1 um
derivative, group (540, 250) to (530, 236) um          -166.4 ps   +13.5 ps  --
derivative, group east of the SRAM from y 186 to 196   +23.5 ps    +13.7 ps  56.0 um
=====================================================  ==========  ========  =============

In the base the restart sequencer (``restart_state``, ``restart_count``,
``restart_clear`` and the reorder's ``dropping``) landed at x 205 to 210 um
under engine 2, 74.1 um from the nearest spare group against 60 um. A group
at (212, 44) um closes that. Each of the three base layouts above differed
only in a spare group, and the worst path of each was the core reset
synchronizer's second stage beside the APB pins to ``llr_ready``, 421 um
away: +25.2, +10.3 and -7.0 ps. The derivative's region box for the three
synchronizer registers at the south mouth of the vertical channel (R40) now
applies to the base too, and with it the base routed at +21.9 ps, its
synchronizer paths at +19.0 ps and more in sign-off. The box costs about 300
cells of repair in the base, which the cell target, open already, carries.

In the derivative the reorder's write data registers gather north of the
reorder SRAM, 60.1 um from the groups east of it. The group east of the
SRAM moves 10 um north. Moving the north-east group instead left the
synchronizer's path to ``llr_ready`` at -166.4 ps after the route repair, a
chain of ten buffers and a remapped gate, and was not kept.

Release runs
------------

A clean checkout of commit e902117 with an empty build folder built both
designs from the RTL, beside the locked limits; its engines' netlists and
DEFs equal release 1.5's, and the base engine's equal release 1.4.1's
(``make base-check``). The layouts equal those of the working build, byte for
byte. Each run had its own folder.

=====================================  ======================================================  ==============
Run                                    Verdict                                                 Time
=====================================  ======================================================  ==============
base, make signoff --record            every check and script passes but the engine's power    75 min 7 s,
(signoff-12)                           and IR, stopped by the locked 256x256 rating, and what  layouts from
                                       follows from them: the IR share script and the top's    the RTL
                                       levels check (tool rows); exit 2
derivative, make VARIANT=wide          SIGNOFF PASS at both levels, every project script       73 min 11 s
signoff --record (signoff-13)          passes, the top's spare reach included; exit 0
make handoff, both designs             every view built and read back; the pin order matches   5 min 2 s and
                                       the documents of commit 38fa090                         8 min 8 s
fec_engine-wide --release              SIGNOFF PASS, 29 checks passed, record included         9 min 14 s
canberra_fec-wide --release            SIGNOFF PASS, 30 checks passed, levels and record       66 min 38 s
                                       included; 26 of 30 and 19 of 20 mutants caught
make reset-sync-report, base           no path from the synchronizer is the top's worst;       3 min 8 s
                                       +19.0 ps to ``llr_ready`` at SS
make flow-correlation, base            the 20 worst ends within 0.6 ps and every port path     1 min 9 s
                                       of each clock within 0.2 ps
make port-budgets, base                FAIL against the 6 ps margin: ``mon_*`` keeps 5.4 ps    7 min 13 s
                                       at SS
make power-top-workload, base          cannot run: sign-off stops the engine's power on the    --
                                       locked 256x256 rating (tool row)
make top-probe, base                   FAIL: cells outside the spares -2.38% (moved) and       --
                                       -4.34% (added) against 2%; timing met
make VARIANT=wide reset-sync-report    no path from the synchronizer is the top's worst;       2 min 54 s
                                       +35.8 ps to ``llr_ready`` at SS
make VARIANT=wide flow-correlation     cannot run, as in release 1.5: the flow finds no hold   --
                                       path at FF to ``u_app.u_app1.u_macro/wd_in[101]``
make VARIANT=wide port-budgets         each budget at least 7.3 ps over its need               9 min 58 s
                                       (``out_data`` at SS)
make VARIANT=wide power-top-workload   35.69 mW for the engine on the top's workload           4 min 29 s
make VARIANT=wide top-probe            FAIL: the added group left +1.1 ps at SS; the moved     --
                                       group +20.4 ps; cells within +0.65%
=====================================  ======================================================  ==============

The base's first ``make handoff``, at e902117, stopped on its pin order
alone, since the top's chain and test pins had moved; the checkout then
moved to 1917833, which holds the pin order documents written from these
layouts, and the base's hand-off passed, its views unchanged.

In run signoff-12 the base's engine power and IR were stopped by the
locked engine limits' rating of the derivative's 256x256 (tool rows in
tb/pending, as in release 1.5), which left the IR share script, the top's
levels check, the block's power record and the engine's power on the top's
workload unmeasured, and the base's ``--release`` was not run. The section
below signs the base off under the corrected limits.

Base sign-off under the corrected engine limits
-----------------------------------------------

The locked engine limits were corrected: the engine's file no longer rates
the 256x256, and ``fec_engine-wide.limits.toml`` includes it and rates the
256x256 at 6.0 mW, every other figure unchanged. Commit 78febae copies both
files and has each engine configuration, the engine's own and the one on the
top's workload, include the limits of its variant; it drops the five tool
rows that the rating caused. The lock check passes for ``fec_engine``,
``fec_engine-wide``, ``fec_engine_topload``, ``fec_engine_topload-wide`` and
``canberra_fec``. The derivative's figures do not move, and its lock check
is all that it needed.

A clean checkout of 78febae took the release build above; no stage was
redone. Each run had its own folder.

=====================================  ======================================================  ==============
Run                                    Verdict                                                 Time
=====================================  ======================================================  ==============
base, make signoff --record            SIGNOFF PASS at both levels, 28 and 29 checks; every    69 min 8 s,
(signoff-14)                           project script passes, the IR share script at 1.388%;   layouts kept
                                       exit 0
make power-top-workload, base          37.40 mW for the engine on the top's workload           3 min 26 s
fec_engine --release, at f848261       SIGNOFF PASS, 29 checks passed, record included         4 min 37 s
canberra_fec --release, at f848261     SIGNOFF PASS, 30 checks passed, levels and record       61 min 35 s
                                       included; 27 of 30 and 19 of 20 mutants caught
=====================================  ======================================================  ==============

Commit f848261 records signoff-14 in runs/signoff.csv: the engine's power,
68.16 mW, and the block's, 289.24 mW, enter the record, where run
signoff-12 had held the top's own 16.59 mW; no other figure moved. The
engine's figures equal release 1.4.1's (run signoff-9), its layout being
that release's byte for byte. The top's IR with the engines' currents reads
0.690% on VDD and 0.767% on VSS, both at ``u_engine0``, as in release 1.4.1,
against 0.568% and 0.622% with its own currents alone in signoff-12.

Base against derivative
-----------------------

Figures of sign-off's runs signoff-14 and signoff-13, the project's scripts
on their parasitics, and ``make cell-kinds`` on the same layouts, beside
release 1.5's derivative (signoff-11). The engines are unchanged, so their
figures are release 1.5's.

=======================================  ======================  ======================  ======================
Figure                                   Base, 1.5.1             Derivative, 1.5         Derivative, 1.5.1
=======================================  ======================  ======================  ======================
top's cells outside the spares           15,754                  15,529                  15,175
block cells outside the spares           146,350                 144,101                 143,747
top spare groups and spares              27 and 459              26 and 442              26 and 442
setup at SS, engine and top              +51.9 and +21.8 ps      +32.4 and +20.3 ps      +32.4 and +23.6 ps
hold at FF, engine and top               +15.1 and +14.6 ps      +15.2 and +14.0 ps      +15.2 and +13.7 ps
flat setup at SS, hold at FF             +18.3 and +14.6 ps      +17.4 and +14.0 ps      +22.8 and +13.7 ps
flat skew at SS and FF                   81.5 and 47.3 ps        87.2 and 48.8 ps        77.7 and 46.3 ps
insertion, engine and top shares         507.2 (276.8, 228.8)    513.8 (272.0, 226.7)    493.1 (275.8, 211.8)
block power, share run                   289.24 mW               268.04 mW               267.68 mW
top leakage                              0.683 mW                0.689 mW                0.681 mW
static IR, top                           0.767%                  0.968%                  0.742%
SLVT share, top                          5.16%                   5.53%                   5.46%
top spare reach, spares by the block     50.9 um, 105            65.5 um, 90             56.0 um, 90
mutants, top (all, control)              27/30, 19/20            26/30, 18/20            26/30, 19/20
=======================================  ======================  ======================  ======================

The derivative's top moved the engines' ``clk`` pins 15 ps earlier (211.8
against 226.7 ps at SS), and its flat skew fell by 9.5 ps; its IR fell to
0.742% of its 1.2% share. The base's top holds the synchronizer box and one
spare group more, which cost about 300 cells of repair against its first
layout on the mended RTL. Both tops' reset synchronizer paths keep their
margins: in the base the enable register stands at 289.2, 52.9 um and keeps
+19.0 ps to ``llr_ready`` and +26.4 ps to ``dec_valid`` flat at SS, in the
derivative at 288.7, 51.6 um +35.8 and +55.6 ps, and in neither design is a
path from the synchronizer the top's worst.

Probes and budgets
------------------

``make top-probe`` ran on the working build, whose layouts equal the release
build's byte for byte. It builds each top again from the global placement
with one group moved by five sites (the group at 255 um in the west arm) and
with one group added in the west band beside the LLR input pins.

=====================================  ======================  ======================
Figure (main, moved, added)            Base                    Derivative
=====================================  ======================  ======================
setup at SS, ps                        +21.9, +20.0, +20.0     +23.5, +20.4, +1.1
hold at FF, ps                         +14.6, +12.7, +15.1     +13.7, +15.1, +12.4
cells outside the spares, final        15,754, -2.38%, -4.34%  15,175, +0.40%, +0.65%
slew and fanout repair, final          6,166, +1.5%, -11.1%    6,172, -5.5%, +1.0%
timing repair, final                   1,210, -57.4%, +19.6%   474, +139.5%, +1.5%
=====================================  ======================  ======================

In the base both copies met timing, but the final cells moved by more than
2%: the placements agree within 0.01%, and the repairs after the tree trade
timing repair against slew repair in every band of the die, not at the
groups. In the derivative the added group sits beside the ``llr_ready`` pin,
and the path from ``u_stager.ready`` to ``llr_ready`` fell to +1.1 ps there.
Neither was mended, since a mend is another layout of the tops and another
release cycle; both stay open.

``make port-budgets`` on the release build, in ps after the engine's mean
clock arrival, worst over the four engines with the shared clock path
credited:

==============================  ===============  ===============  ======  ============
Group                           Base, SS / FF    Derivative       Budget  Least margin
==============================  ===============  ===============  ======  ============
``out_data``, ``out_valid``     +27.3 / +21.6    +32.7 / +17.2    -40     7.3 (deriv.)
``mon_*``                       +39.6 / +13.9    -54.1 / -39.7    -45     5.4 (base)
``scan_out``                    -77.5 / -35.5    -74.8 / -34.8    -40     over 70
``scan_in``, earliest arrival   +79.2 / +41.0    +82.7 / +42.7    -40     over 80
==============================  ===============  ===============  ======  ============

Each need lies within its budget, so flat hold passes, but the base's
``mon_*`` keeps 5.4 ps at SS at ``u_engine3``'s ``mon_corrected[4]``, under
the 6 ps that release 1.4.1 set as the margin of every budget (15.2 ps in
release 1.4.1). The need rose by 9.8 ps with the new top layout; the path
was not traced further.


What failed or went unchecked
-----------------------------

* Run signoff-12 could not measure the base's engine power and IR under
  the former engine limits; run signoff-14 did, under the corrected ones,
  and the base's ``--release`` then ran (section above).
* Both top probes fail: the base's on cells (-2.38% and -4.34% against 2%),
  the derivative's on the added group's setup (+1.1 ps against +10 ps).
* The base's ``mon_*`` hold budget keeps 5.4 ps over its need at SS, under
  the 6 ps margin.
* ``make VARIANT=wide flow-correlation`` still cannot run on the 256x256
  hold end of release 1.5; the engine is unchanged.
* The derivative's ``out_data`` hold budget keeps 7.3 ps at SS, within the
  6 ps margin but 4.6 ps less than in release 1.5.
* The derivative's engine global route leaves 6 edges over the adjusted
  capacity (R35), and its repair probe fails on clock power (release 1.5);
  the engine is unchanged.
* The derivative's top catches 26 of 30 mutants against 27.
* The cell targets stay open in both designs; the base's top rose to 15,754
  cells outside the spares.
* The locked main bench's race phase stays a listed miss in both designs;
  R11 and R12 stay open.
* The restart bench's weaknesses are listed in the verification guide: its
  ready run's aim rests on today's retirement timing, 11 of the boundary
  run's 46 points meet no offering engine, and the guard margin of the
  reorder's drop was reasoned, not proved.

