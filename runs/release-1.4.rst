Release 1.4
===========

Release 1.4 is the 1.1 GHz grade of the block: both levels closed with
``core_clk`` at 909 ps under the unchanged long-life set-up. The period is
set once, in ``constraints/grade.tcl``, which both levels' functional SDCs
read; the benches take it through the Makefile, and ``make period-check``
holds the design files, whose period sign-off runs the benches and the power
workload at, to it. Every layer is built again: the top from the RTL that
holds the signal-degrade alarm, both levels with their spare groups placed
to the plan of release 1.3, none of them used. The layouts are those of
commit 5df7c1d.

The release was built from one clean checkout of 5df7c1d beside the locked
limits, with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``
(run signoff-8), then ``make handoff`` and ``signoff run --release`` at both
levels on the same build, each into its own folder. The lock was judged in
every sign-off run and passed.

==========================  ============================================================  ==============
Run                         Verdict                                                       Time
==========================  ============================================================  ==============
make signoff at 5df7c1d     SIGNOFF PASS at both levels; every project script passes      50 min 18 s
(signoff-8)                 but the top's spare reach, so the target exits non-zero
make handoff                every view built and read back; the pin order matches         2 min 24 s
fec_engine --release        SIGNOFF PASS, 29 checks passed, record included; the main     6 min 9 s
                            bench alone catches 27 of 30 and 19 of 20 in control logic
canberra_fec --release      SIGNOFF PASS, 30 checks passed, levels and record included;   46 min 8 s
                            the main bench alone catches 27 of 30 and 18 of 20
==========================  ============================================================  ==============

The sign-off command read:

========================  ==============  ==============  ==============  ==============
Figure                    fec_engine,     canberra_fec,   fec_engine,     canberra_fec,
                          1.3             1.3             1.4             1.4
========================  ==============  ==============  ==============  ==============
period                    1.0 ns          1.0 ns          0.909 ns        0.909 ns
placed cells              34,952          16,461          33,268          15,604
standard-cell area        5,367.0 um2     2,458.7 um2     5,305.9 um2     2,645.3 um2
utilization               60.79%          52.62%          60.55%          52.70%
setup, SS                 +46.9 ps        +34.7 ps        +21.8 ps        +21.8 ps
hold, FF                  +12.8 ps        +14.5 ps        +17.5 ps        +14.7 ps
power at the workload     63.84 mW        271.43 mW       68.07 mW        288.85 mW
static IR drop, VDD       0.579%          0.719%          0.621%          0.766%
mutants, all and control  27/30, 19/20    27/30, 18/20    27/30, 19/20    27/30, 18/20
lines and branches        99.8%, 99.6%    99.5%, 99.1%    99.8%, 99.6%    99.5%, 99.1%
========================  ==============  ==============  ==============  ==============

The top's main bench runs its twelve runs with the bursts run's race phase
left out (section What failed or went unchecked), and the race bench of its
own is an extra bench. Gate-level runs passed 24 of 24 at each level. The
release build's figures equal those of the working build from which the
path tables, the correlation, the port budgets and the cell counts below
were taken, to the last digit, since the flow repeats exactly at a pinned
thread count.

The project's scripts read, on sign-off's parasitics of the release build:

.. code-block:: text

   check: clk flat insertion, worst at spare_g06_flop_0/CLK             513.4 ps  limit   590  within
   check: clk flat skew                                                  88.9 ps  limit   100  within
   check: u_engine2 insertion below its clk pin, 7045 sinks             275.8 ps  limit   330  within
   check: u_engine2/clk insertion from clk                              227.3 ps  limit   240  within
   check: worst setup path 19.5 ps: llr_valid -> u_stager.ready$_DFF_P_/D
   check: worst hold path 14.7 ps: u_reorder.g_engine[2].capture[48]$_DFF_P_/QN -> u_reorder.g_engine[2].capture[41]$_DFF_P_/SI
   PASS SLVT share fec_engine: 8.55% of 33268 standard cells, limit 25%
   PASS SLVT share canberra_fec: 6.14% of 15604 standard cells, limit 25%
   PASS IR drop share: 1.387% for both levels, limit 2.0%
   scan-sim: canberra_fec: 36 of 36 chains deliver the pattern at their reported length (3 s in all)
   miss: worst register distance 70.9 um is over 60.0 um

Paths at 909 ps
---------------

``make path-classes`` times a build's final layouts at SS in the functional
mode at the grade's period, from sign-off's netlists and extraction, and
lists every failing endpoint by the class of its start and end. It checks its
count and total against the timer's own. On release 1.3's layouts it read:

==================================  =========  =========  =========
Class                               Engine     Top        Flat
==================================  =========  =========  =========
Scan chain inputs                   --         5, -24.6   5, -21.4
APP write data                      5, -12.4   --         20, -12.4
Sign memory collect registers       4, -8.2    --         16, -8.2
Engine monitor counters             1, -1.6    --         4, -1.6
Register block and APB              --         3, -56.7   2, -54.5
Monitor loop through the top        --         3, -37.1   3, -37.1
Distribution (stager, reorder)      --         3, -33.8   7, -32.8
all                                 10, -12.4  14, -56.7  57, -54.5
==================================  =========  =========  =========

Each cell gives the failing endpoints and the worst slack in ps. The flat
column counts each engine's endpoints four times. On release 1.4's layouts
no class fails: the worst slack is +22.9 ps in the engine (scan input to
``g_lane[25].u_lane.min1[0]``), +21.0 ps at the top with the engine's views
and +20.3 ps flat, both at ``llr_valid`` into ``u_stager.ready``.

Each class was mended where it was cheapest.

* The engine's own classes, APP write data, the sign collect registers and
  the monitor counters, missed by up to 12.4 ps on release 1.3's layout,
  which was sized for 1.0 ns. Built at 909 ps, the repairs close them with
  135 ps and more to spare. No RTL change was needed.
* ``llr_valid`` reached the register block's commit clock gate, across the
  die from the west band, through the stager's chain start. Its input delay
  is the interface's 400 ps, and the gate's clock comes early, ahead of its
  gated registers. Two other fixes were tried first. With ``llr_valid`` and
  ``llr_ready`` at the south end of the bus the path still missed by 17 ps,
  as the stager's logic stayed where it was, and an enable in place of the
  gate spread ``llr_valid`` over 185 registers, which missed by 86 ps in a
  layout that also differed in its wire estimate.
  The stager now registers the chain start before it leaves for the monitor
  and the register block (commit 14ebe94), which moves the shift-0 selection
  and a commit at a chain start by one cycle alike and leaves every signed
  bench run passing.
* The reorder's binary select went from the reorder to the four capture
  registers beside the engines and back, 18 repeaters, and missed by 54 ps.
  A one-hot AND-OR keeps each select beside its capture (commit 97b11b2).
* The scan inputs of the north engines, 190 um from their pins on the bottom
  edge, the stager's bus and the decision bus missed by up to 7.5 ps at the
  top on engine budgets of half a period, where the engine kept 55 to 108 ps
  on the same pins. The engine's setup budgets moved by the top's measured
  misses: 0.53 of the period on the stager and decision buses and 0.56 on
  the scan inputs.
* The top's repairs stopped with the core mostly free (RSZ-9933) and strung
  BUFx2 and BUFx3 40 um apart over the die, 16 of them from a scan port to an
  engine. The top prices a percent of the period at 20 percent of cell area,
  keeps BUFx2 and BUFx3 out of its repairs, gives long late nets free tracks
  beside them and repairs at high effort.
* The monitor loop's sum, a carry chain of 25 stages inside the top, met at
  909 ps once built for it, with no change.

The compare-select on the two minima stays a one-cycle loop, and each engine
retires a position in 621.64 cycles at its share and 624.38 in the top.

The normalization loop
----------------------

``make norm-loop-check`` binds a check into the top's main bench that
measures every shift from the last engine's count register to the
parameters registered in all four engines. Every shift of all twelve runs
took 7 cycles, against the nine allowed. The chain start now comes one cycle
later, which moves shift 0's selection and is not part of this loop.

The engine's placement repair
-----------------------------

In release 1.3 a single spare group flipped a buffering step of the engine's
setup repair at the placement: about 2,900 buffers kept, where release 1.2.1
took them back. At 909 ps the same happened. The sizing row of the repair
met every endpoint (+27.1 ps), and the whole-die buffering row after it,
2,400 to 5,200 buffers with 5,000 to 12,000 resizes, then traded area
against slack on paths that already met. Whether it was kept hung on a near
tie: nine placements that differed by one spare group moved by a few sites
before global placement gave 29,172 to 33,305 placed cells outside the
spares, and the tree stage's repair flipped in the same way (31,739 to
35,990). Moved after global placement, a group changed nothing, so the cause
is the repair's verdict on a step that nothing failing asks for, not the
groups themselves.

The engine's repair at the placement and after the tree now sizes, swaps pins
and swaps thresholds, then mends what is left a few cells at a time. Over
the same nine placements the placed cells span 28,969 to 29,190 (0.76%), and
the cells after the tree 31,498 to 31,839 (1.1%), with setup met at every
one. These nine placements were scratch runs during the work, on the
engine's constraints of that time, before its port budgets moved.

``make repair-probe`` builds the engine a second time through the tree with
``spare_g07`` moved by five sites and compares it with the main build:

.. code-block:: text

   Repair probe of fec_engine: main build against a copy with spare_g07 moved by 5 sites
   figure                                  main   moved  change  limit  result
   cells outside the spares, placement   29,251  29,192  -0.20%   2.0%    pass
   cells outside the spares, clock tree  31,943  32,021  +0.24%   2.0%    pass
   clock tree buffers, clock tree           471     511  +8.49%      -       -
   clock network power at TT, mW          6.562   6.592  +0.45%   5.0%    pass
   result: pass, every limit held

Two more groups, moved by ``make repair-probe REPAIR_PROBE_GROUP=...`` on the
same build, also held: ``spare_g00`` gave -0.44% and -0.01% in cells and
-2.22% in clock network power, and ``spare_g12`` -0.94%, -0.53% and +1.57%.
The same probe on the flow before the change gave -3.12% in cells at the
placement. Clock network power is measured on the tree stage's database at
TT with a default activity, the same in both builds; across nine placements
it still spans 6.20 to 7.15 mW whatever the repair does, as the tree follows
the flops' placement.

Correlation
-----------

The engine endpoint where the flow read 5.7 ps more pessimistic than sign-off
in release 1.3, ``u_loader.odd_pending[0]``, runs through an AO32x1 whose
inputs A1 and B1 share one net. The router's timer takes inputs on one net
as switching together by default, and added 4.67 ps to that arc before the
late derate (5.25 ps after it); sign-off's timer does not. Parasitics,
derates, the clock arrival and the path itself were equal. With each input
timed alone (``set_joint_inputs 0``), 1.3's largest gap fell to 0.2 ps. The
flow's final timing and the correlation sessions now time so, and the repairs
keep the default as margin.

``make flow-correlation`` on the release layouts, at sign-off's 20 worst
endpoints of each level:

==============  ======  ======  ======  ======
Level           SS,     SS,     FF,     FF,
                before  after   before  after
==============  ======  ======  ======  ======
fec_engine      8.0     0.8     3.0     0.1
canberra_fec    11.2    0.8     0.7     0.0
==============  ======  ======  ======  ======

Before is the flow of release 1.2, which extracted before reading the
constraints; after is the flow now. Largest gaps in ps.

Engine port budgets
-------------------

The setup budgets above come from the top's measured misses on half-period
budgets. ``make port-budgets`` measured the hold side again, flat on the
release layouts; in ps after the engine's mean clock arrival, worst over the
four engines, with the shared clock path credited:

==============================  ======  ======  ========
Group                           SS      FF      Budget
==============================  ======  ======  ========
``out_data``, ``out_valid``     +28.8   +14.1   -40
``mon_*``                       +36.5   +14.1   -40
``scan_in``, earliest arrival   -7.6    -2.3    -40
==============================  ======  ======  ========

Each budget still lies below its figure, by 3.5 ps for ``mon_*`` at SS, the
least, where release 1.2.1 left 24.1 ps. Flat timing, which gives the
credit, holds the paths across the engines' edges with +51.8 ps at FF and
+84.9 ps at SS.

Power on both workloads
-----------------------

==============================================  ==========  ==========  ==========
Power                                           1.3         1.4         Bound
==============================================  ==========  ==========  ==========
engine, share run (sign-off)                    63.84 mW    68.07 mW    70.4 mW
block, each engine at its share run             271.43 mW   288.85 mW   299.2 mW
engine, top's workload at ``u_engine0``         36.81 mW    37.38 mW    40.4 mW
engine leakage                                  1.203 mW    1.219 mW    --
top's leakage                                   0.677 mW    0.689 mW    --
==============================================  ==========  ==========  ==========

``make power-top-workload`` measures the engine on the top's workload with a
committed configuration whose bench is the top's (it gives 1.3's 36.81 mW on
1.3's layout at 1000 ps). The top's workload is paced in time by its APB
traffic and its stream, so at 909 ps it runs only about 3% shorter (43,523 ns
against 44,714 ns on 1.3's layout), and the engine's power there rises by
1.5%; its clock network draws 2.07 mW. The SLVT share rose
from 3.20% to 8.55% in the engine and from 4.16% to 6.14% at the top, most of
it threshold swaps of the repairs at 909 ps; leakage rose by 1.3% and 1.8%
with it, as the engine lost 1,684 cells.

Cells
-----

``make cell-kinds`` on the release layouts:

==========================  ===========  ===========  ===========
Placed cells                1.3          1.4          Target
==========================  ===========  ===========  ===========
engine, outside spares      34,612       32,928       32,000
engine, all                 34,952       33,268       --
top, outside spares         16,036       15,179       15,000
top, all                    16,461       15,604       --
block, outside spares       154,484      146,891      143,000
==========================  ===========  ===========  ===========

In the engine, timing repair fell from 4,220 cells to 496 with the repair's
new sequence, and hold buffers number 2,379; slew and fanout repair holds
5,696. At the top, the grade costs 644 timing repair cells and 935 hold
buffers, and the stronger buffers raised its standard-cell area from
2,458.7 to 2,645.3 um2. The cell targets stay open, the engine 928 cells
over and the top 179.

What failed or went unchecked
-----------------------------

* The locked main bench's race phase finds no meeting at 909 ps, as its
  window of offsets is fixed for 1.0 ns, and two injected faults of that
  phase go unreached. They stand in the pending list; sign-off's bursts run
  leaves the phase out, since a failing run stops the coverage and mutant
  checks, and the race bench of its own tests the same-cycle rule in
  sign-off and CI (record Verification, section The 1.1 GHz grade).
* ``make spare-reach`` fails at the top: one register of the monitor,
  ``u_monitor.corrected_in[0]``, was placed in the west arm of the horizontal
  channel, 70.9 um from the nearest group against 60 um; every other register
  lies within 48.3 um, and 135 spares stand within 50 um of the register
  block. A group added at that point was tried. It changed the top's global
  placement as a new seed would: that layout kept only +3.0 ps in the flow,
  at ``llr_ready``, short of the 10 ps target, and one that also held the
  core reset synchronizer in the south band missed by 74.0 ps. The release
  keeps the layout that met, and the reach stays open.
* The hold budget of ``mon_*`` keeps 3.5 ps at SS, against at least 6 ps
  aimed at in release 1.2.1.
* In scratch runs before the port budgets moved, the engine's clock network
  power varied by up to 15% between the nine placements, whatever the
  repair did. The three groups probed on the release flow stayed within
  2.3%, and no more groups were tried.
