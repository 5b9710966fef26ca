Release 1.4.1
=============

Release 1.4.1 keeps the 1.1 GHz grade of release 1.4, ``core_clk`` at 909 ps
under the long-life set-up, with the RTL, the benches and the locked limits
of that release. It changes how the port budgets are counted, where the top's
spare groups go in and how the routed hold repair works, and builds both
levels again. With these ``make signoff`` passes whole: sign-off at both
levels and every project script, the top's spare reach included. The layouts
are those of commit 6dada30, and the release commit is 94ec7c4, which adds
the pin order document written from them.

A clean checkout of 6dada30 with an empty build folder built both levels
from the RTL. The checkout was then moved to 94ec7c4, which changes
``doc/pin_order.rst`` alone: no stage ran again, since a stage is redone only
when its inputs' content changes. On that checkout and build ran ``make
signoff SIGNOFF_FLAGS=--record`` (run signoff-9), ``make handoff`` and
``signoff run --release`` at both levels, each into its own folder, beside
the locked limits. The lock was judged in every sign-off run and passed. A
first ``make signoff`` on 6dada30 had given the same verdicts and figures,
and its ``make handoff`` stopped only because the committed pin order was
that of release 1.4.

=============================  ========================================================  ==============
Run                            Verdict                                                   Time
=============================  ========================================================  ==============
make signoff at 6dada30        SIGNOFF PASS at both levels, every project script         50 min 35 s
                               passes, exit 0 (layouts built from the RTL)
make signoff at 94ec7c4        SIGNOFF PASS at both levels, every project script         47 min 49 s
(signoff-9)                    passes, the top's spare reach included, exit 0
make handoff                   every view built and read back; the pin order matches     2 min 14 s
fec_engine --release           SIGNOFF PASS, 29 checks passed, record included; the      5 min 4 s
                               main bench alone catches 27 of 30 and 19 of 20
canberra_fec --release         SIGNOFF PASS, 30 checks passed, levels and record         41 min 59 s
                               included; the main bench alone catches 27 of 30 and
                               18 of 20
make flow-correlation          every compared path within 0.6 ps, every port path        27 s
                               within 0.2 ps
make port-budgets              each hold budget at least 15.2 ps over its need           2 min 19 s
make power-top-workload        37.40 mW for the engine on the top's workload             2 min 6 s
=============================  ========================================================  ==============

The sign-off command read:

========================  ==============  ==============  ==============  ==============
Figure                    fec_engine,     canberra_fec,   fec_engine,     canberra_fec,
                          1.4             1.4             1.4.1           1.4.1
========================  ==============  ==============  ==============  ==============
placed cells              33,268          15,604          32,989          15,695
standard-cell area        5,305.9 um2     2,645.3 um2     5,295.9 um2     2,547.3 um2
utilization               60.55%          52.70%          60.51%          52.66%
setup, SS                 +21.8 ps        +21.8 ps        +51.9 ps        +19.8 ps
hold, FF                  +17.5 ps        +14.7 ps        +15.1 ps        +15.4 ps
power at the workload     68.07 mW        288.85 mW       68.16 mW        289.53 mW
static IR drop, VDD       0.621%          0.766%          0.621%          0.767%
mutants, all and control  27/30, 19/20    27/30, 18/20    27/30, 19/20    27/30, 18/20
lines and branches        99.8%, 99.6%    99.5%, 99.1%    99.8%, 99.6%    99.5%, 99.1%
========================  ==============  ==============  ==============  ==============

The setup figures of release 1.4 were read with the port budgets counted from
a reference register, which sign-off read 46 ps too leniently at the top's
outputs (section Port paths, flow against sign-off). Read from the mean, the
top of release 1.4 kept +29.5 ps at ``dec_valid``. Gate-level runs passed 24
of 24 at each level. The top's main bench ran its twelve runs with the bursts
run's race phase left out, as in release 1.4, and the race bench of its own
is an extra bench.

The project's scripts read, on sign-off's parasitics of the release build:

.. code-block:: text

   check: clk flat insertion, worst at u_engine2/u_sign_memory.word[78]$_DFF_P_/CLK    505.6 ps  limit   590  within
   check: clk flat skew                                                  80.9 ps  limit   100  within
   check: u_engine2/clk insertion from clk                              228.5 ps  limit   240  within
   check: u_engine2 insertion below its clk pin, 7045 sinks             277.1 ps  limit   330  within
   check: worst setup path 17.3 ps: llr_data[16] -> u_stager.word[16]$_DFF_P_/D
   check: worst hold path 15.1 ps: u_engine0/g_lane[3].u_lane.old_message[2]$_DFF_P_/QN -> u_engine0/g_lane[21].u_lane.old_message[1]$_DFF_P_/SI
   PASS SLVT share fec_engine: 6.88% of 32989 standard cells, limit 25%
   PASS SLVT share canberra_fec: 5.94% of 15695 standard cells, limit 25%
   PASS IR drop share: 1.388% for both levels, limit 2.0%
   scan-sim: canberra_fec: 36 of 36 chains deliver the pattern at their reported length (3 s in all)
   registers 2708, distance to the nearest group centre (Manhattan) worst 47.9 um (u_reorder.out_ready[0]$_DFF_P_), mean 18.0 um
   every limit given is met

The flat figures are those at SS; at FF the flat skew is 49.1 ps and the
largest insertion 326.5 ps.

The top's timing through small placement changes
------------------------------------------------

In release 1.4 the top placed its spare groups as fixed cells before the
global placement. A group added in the west arm of the horizontal channel, to
reach the monitor's input registers, changed that placement as a new seed
would. The layout was built again here from commit 5df7c1d with that one
group more and repeats the earlier try exactly: ``llr_ready`` kept +3.0 ps
in the flow instead of +22.6 ps. The cells near the ports hardly moved, but
the core reset synchronizer's last register did:

=================================  ============  ============  ============
Cells, centre in um                1.4           1.4 and one   1.4.1
                                                 group more
=================================  ============  ============  ============
``u_stager.ready``                 66.1, 181.4   65.9, 180.6   61.0, 182.2
``u_stager.write_count``, 8        60.2, 187.5   59.6, 187.2   57.7, 180.3
``u_stager.u_word_gate``           53.6, 176.3   51.0, 176.6   50.2, 176.3
``u_stager.word``, 128             52.5, 176.0   50.6, 176.3   49.5, 176.1
``u_reorder.dec_data``, 32         530.3, 175.2  531.0, 175.2  531.1, 175.0
``u_reorder.offer``                507.6, 163.6  518.2, 164.2  526.2, 166.6
``u_core_reset.distribution``      302.0, 53.5   407.0, 53.2   295.2, 53.2
``llr_ready``, flow at SS          +22.6 ps      +3.0 ps       +24.5 ps
=================================  ============  ============  ============

The stager's port-facing registers and its word gate moved by under 3 um,
the reorder's output registers by under 1 um and its ``offer`` register by
10.6 um. The distribution register of the core reset, which starts the paths
to ``llr_ready`` on the west edge, ``dec_valid`` on the east edge, the
stager's and the reorder's gates and the engines' resets, moved 105 um east
along the south band. There the south band's tree clocks it 9 ps later than
the channel's tap did, and its path to ``llr_ready`` crosses the die through
eight repeaters. The layout of release 1.4 with the synchronizer also guided
into the south band missed by 74.0 ps at the reorder's capture gate of
``u_engine0``, 276 um north of the guide.

Two causes made the margin so thin. The global placement depended on where
each group stood, so the top now places its groups after the global
placement, and a moved or added group changes only the detailed placement
around it. And the port budgets read the paths from the ports 46 ps more
pessimistic than the budget, and those to the ports 10 ps more, in the flow
(section Port paths, flow against sign-off). Both levels now read the budget
itself, which gives the stager's input paths some 46 ps more in the flow than
before.

The synchronizer was also guided by design. A box in the vertical channel
beside the crossing, as near ``llr_ready`` as ``dec_valid``, was refused by
the placer, since the channel's placement blockage leaves no free row area for
a region. A box at the channel's south mouth, where release 1.4 had it, kept
+20.4 ps at SS but cost 742 cells (16,431 against 15,689 in the same flow
without the guide), as the reset then reached the stager and the north
engines through longer repeated wires. The release leaves the synchronizer to
the placer. In the release layout it stands at the channel's south mouth,
7 um from its place in release 1.4; in an earlier build of this release, with
other engine views, it stood 74 um up the channel's south arm, and the top
kept +21.7 ps.

``make top-probe`` builds the top twice more from the main build's netlist
and engine views, from the global placement through the final timing on
sign-off's extraction: once with ``spare_g16``, the new group among the
monitor's input registers, moved by five sites, and once with one group more
in the west band beside the LLR input pins. Each copy must keep +10 ps of
setup at SS and of hold at FF, and its cells outside the spares within 2% of
the main build's, at the placement and after routing. On the working build,
whose final DEFs equal the release build's byte for byte:

===================================  ======  ===============  ===============  ============  =======
Figure                               Main    Moved            Added            Limit         Verdict
===================================  ======  ===============  ===============  ============  =======
setup worst slack at SS, ps          +19.8   +20.2            +20.5            at least +10  pass
hold worst slack at FF, ps           +15.4   +15.7            +15.4            at least +10  pass
cells outside the spares, placement  14,037  14,029 (-0.06%)  14,034 (-0.02%)  under 2%      pass
cells outside the spares, final      15,253  15,125 (-0.84%)  15,509 (+1.68%)  under 2%      pass
slew and fanout repair cells, final  5,583   5,992 (+7.3%)    6,439 (+15.3%)   --            --
timing repair cells, final           1,437   631 (-56.1%)     456 (-68.3%)     --            --
hold buffers, final                  1,590   1,560 (-1.9%)    1,642 (+3.3%)    --            --
===================================  ======  ===============  ===============  ============  =======

The placements agree within 0.06%. The copies differ most after the clock
tree, where the repairs trade timing repair against slew and fanout repair:
the totals stay within 2%, while the kinds swing by up to 68%. The probe's
self-test feeds the comparison fabricated builds past each limit, a missing
report and a group that did not move, and asks the placement to move
``spare_g05`` into the halo of a histogram SRAM, which it refuses. A first
probe on the flow before the engine's hold budgets were settled (commit
787f8fd) gave +22.4 and +20.9 ps, and -1.50% cells for the added group.

Spare reach
-----------

The top now holds 26 groups, 442 spares, with the new group at 255 um in the
west arm of the horizontal channel. ``make spare-reach`` passes at both
levels on the release layouts: every register of the top lies within 47.9 um
of a group (limit 60 um), and 90 spares besides the ties stand within 50 um
of the register block (at least 80). Every register of the engine lies within
29.4 um (limit 35 um).

Port paths, flow against sign-off
---------------------------------

On release 1.4's layout the path from ``u_core_reset.stage2`` to
``dec_valid`` read +19.5 ps in the flow and +75.6 ps in sign-off at SS. The
two timers agreed on every delay of the path, on the port's 5 fF load and
BUFx4 drive, the wire on the pin and the derates. They differed in the clock
edge from which the 450 ps budget counts. The constraints named a reference
pin, the register nearest the mean clock arrival, and each timer took a
different arrival at it:

============================================  ================================
Reading at SS                                 Budget counts from, ps after the
                                              clock edge
============================================  ================================
mean clock arrival of the top's registers     442.2
sign-off, late arrival at its reference       488.3
register
flow, early arrival at its reference          432.0
register with the common path credited
============================================  ================================

Sign-off's reference was ``u_monitor.u_corr_update.sram_enable``, the
flow's ``u_stager.word[61]``; both lie within 1 ps of the mean at SS. Read
from the mean, as the interface states the budget, the path keeps +29.5 ps.
Sign-off read the outputs 46 ps too leniently and the flow 10 ps too
strictly, and at the inputs both took the late arrival, 46 ps too strictly.
The 20 worst endpoints showed no gap, since none of them was an output.
Sign-off read the same constraints in every earlier release, so each judged
the outputs 46 ps too leniently at SS. Release 1.4's outputs still meet their
budget read from the mean.

The constraints of both levels now take the mean as a number at the loaded
corner, with sign-off's ``mean_clock_arrival``, and add it to each budget
against the clock's ideal edge, so that both timers count from the same
instant. The flow reads the constraints again once the clock wires are
estimated, since the number is taken when they are read. Before the tree the
mean is 0, as before. A sign-off run of the ``sdc`` and ``slack`` checks on
release 1.4's layout with the new constraints passed, with the top at
+29.5 ps (``dec_valid``) and ``llr_valid`` into the stager at +67.9 ps.

``make flow-correlation`` now also times sign-off's 10 worst input-port and
10 worst output-port paths of each level, from the same start to the same
end, and fails on a gap over 5 ps. Largest gaps in ps, release 1.4's
layouts with their constraints against the release layouts:

==============  ================  ================  ================  ================
Level           SS, 20 worst      SS, port paths    FF, 20 worst      FF, port paths
==============  ================  ================  ================  ================
fec_engine      0.8, then 0.1     37.8, then 0.2    0.1, then 0.6     15.7, then 0.1
canberra_fec    0.8, then 0.1     56.3, then 0.1    0.0, then 0.0     2.5, then 0.0
==============  ================  ================  ================  ================

The first figure of each cell is release 1.4, the second release 1.4.1. The
earlier method of the flow, which read the constraints before the routed
extraction, now reads the 20 worst endpoints up to 109.1 ps apart at SS,
since the mean that the constraints take is then measured without the
wires; the flow reads the extraction first.

Run on release 1.4's layouts the extended check failed as it should, on
every output-port path at SS (-56.1 to -56.3 ps at the top, -37.7 ps in the
engine) and the engine's at FF (-15.7 ps).

Routed hold repair
------------------

The router's hold repair pads ends that meet its margin narrowly. At the
routed stage, which runs at FF alone, it put up to four buffers of 44 ps at
SS each on the engine's input and output port paths, and with the port
budgets counted from the mean that took the engine's setup from +24.4 ps to
+0.2 ps in the flow. The routed repair now takes only the ends under its
margin, which rises from 5 to 15 ps, the 10 ps target with 5 ps in hand. The
engine's routed repair adds 15 buffers (593 before), and both levels keep
+15.1 ps and +15.4 ps of hold at FF in sign-off.

Budgets
-------

``make port-budgets`` measured the engines' ports flat on the release
layouts; in ps after the engine's mean clock arrival, worst over the four
engines, with the shared clock path credited:

==============================  ======  ======  ========  ==============
Group                           SS      FF      Budget    Least margin
==============================  ======  ======  ========  ==============
``out_data``, ``out_valid``     +23.2   +10.5   -40       16.8 at SS
``mon_*``                       +29.8   +11.1   -45       15.2 at SS
``scan_out``                    -69.2   -32.4   -40       72.4 at FF
``scan_in``, earliest arrival   +79.8   +41.2   -40       81.2 at FF
==============================  ======  ======  ========  ==============

An output's figure is the time until which the top's captures need the old
value, an input's the earliest arrival of new data. ``mon_*`` keeps 15.2 ps
at SS, where release 1.4 left 3.5 ps against 40 ps; on release 1.4's
layouts it needed 36.5 ps, which 45 ps covers by 8.5 ps.

Power on both workloads
-----------------------

==============================================  ==========  ==========  ==========
Power                                           1.4         1.4.1       Bound
==============================================  ==========  ==========  ==========
engine, share run (sign-off)                    68.07 mW    68.16 mW    70.4 mW
block, each engine at its share run             288.85 mW   289.53 mW   299.2 mW
engine, top's workload at ``u_engine0``         37.38 mW    37.40 mW    40.4 mW
engine's clock network, top's workload          2.07 mW     2.08 mW     --
engine leakage                                  1.219 mW    1.213 mW    --
top's leakage                                   0.689 mW    0.685 mW    --
==============================================  ==========  ==========  ==========

The SLVT share fell from 8.55% to 6.88% in the engine and from 6.14% to 5.94%
at the top.

Cells
-----

``make cell-kinds`` on the release layouts:

==========================  ===========  ===========  ===========  ===========
Placed cells                1.2          1.4          1.4.1        Target
==========================  ===========  ===========  ===========  ===========
engine, outside spares      32,033       32,928       32,649       32,000
top, outside spares         15,885       15,179       15,253       15,000
block, outside spares       144,017      146,891      145,849      143,000
==========================  ===========  ===========  ===========  ===========

Release 1.2 had no spares and ran at 1.0 GHz; among the releases at 909 ps,
1.4.1 gives the engine's and the block's best figures and 1.4 the top's. In
the engine 23,559 cells come from synthesis (16,498 logic, 7,013 flops and 48
clock gates), and the layout adds 5,690 slew and fanout repair cells, 2,099
hold buffers (889 of them at SRAM inputs), 509 timing repair cells, 472 clock
buffers and 320 port buffers and ties. At the top 6,214 come from synthesis,
and the layout adds 5,583 slew and fanout repair cells, 1,590 hold buffers,
1,437 timing repair cells, 287 clock buffers and 142 port buffers and ties.
Slew and fanout repair and hold buffers limit both levels. The targets stay
open, the engine 649 cells over and the top 253.

What failed or went unchecked
-----------------------------

* The locked main bench's race phase still finds no meeting at 909 ps, as in
  release 1.4, and stands in the pending list with its two injections; the
  race bench of its own tests the same-cycle rule in sign-off and CI.
* The reset synchronizer is left to the placer. Of the two guides tried, one
  was refused and one cost 742 cells.
* ``make top-probe-selftest`` is not in CI, since it needs the top's
  floorplan and the engine's views; it ran on the working build.
* At the top's FF corner the 10 worst output-hold paths are all APB outputs,
  so the correlation compares no ``core_clk`` output there. In a scratch run
  on release 1.4's constraints, ``dec_data[20]`` read 23.8 ps apart at FF; no
  such run was made on the release layouts.
* The correlation's input group takes every path from an input port to a
  non-port end, including ends of a ``set_max_delay`` on cell pins such as
  ``rst_n`` to ``_11192_/A2``; none is among the 10 worst.
* Hold at FF keeps 5.1 and 5.4 ps over the 10 ps target, and the top probe's
  copies 5.4 to 5.7 ps.
* R11 and R12 stay open, as before.
