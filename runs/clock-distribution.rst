Clock distributions of the top
==============================

Release 1.0 left the top's whole clock tree to the tree builder, rooted at
the ``clk`` port on the west edge. Its flat skew read 112.7 ps at SS against
100 ps on sign-off's parasitics (run signoff-2). The record Clock skew split
of release 1.0 splits that pair into 44.6 ps of derate and 68.1 ps of raw
spread, and shows that an engine's own insertion below its ``clk`` pin sets
a derate floor of 36.4 ps for two sinks in different engines. The top's own
2,642 sinks spread 62.3 ps late, and the latest sink of the block was a top
flop on an engine's clock buffer.

Design
------

The hub distribution (``clock_distribution hub`` in the top's settings,
script ``flow/clock_distribution.tcl``) is built in the clock tree stage:

* A trunk of BUFx24 buffers runs from the ``clk`` port along the horizontal
  channel to the crossing of the channels, one every 75 um, to a hub buffer
  there. All trunk cells are placed on free sites and held FIRM, so the
  crowded channels cannot push them aside (the legalizer had moved one
  repeater 45 um).
* The hub drives the four engines' ``clk`` pins directly, which lie within
  22 um of the crossing.
* The top's own sinks are sorted into eight bands: west, east, south and
  north of the array, and the four arms of the channels. From the hub one
  path of BUFx16f repeaters, one every 60 um, runs to a tap buffer at the
  middle of each band. The tree builder builds only the leaves below each
  tap, behind the clock gates first.
* A clock gate whose registers lie in several bands is copied once a band,
  with the same enable, and every gate is moved to the middle of its
  registers. Sign-off's equivalence checks prove clock gates as enables.
* With the leaves built, each group's late window at SS is measured, and
  delay cells ahead of each root bring its middle to the engines' middle
  (the engine pin's arrival plus 240 to 261 ps inside the engine). The top's
  own groups are aimed 10 ps earlier, since the engines' later clock sets
  the port budgets, which count from the registers' mean arrival. Coarse
  cells are BUFx4 LVT. Trim cells are tried one at a time, and the one that
  lands closest is kept.

Attempts
--------

Each design was judged at the clock tree stage on the flow's placement
estimates, then routed and judged with the flat insertion script on the
flow's extracted parasitics. Only the last was run on sign-off's
parasitics.

==========  ========================================  =============  ==========  ==========
Design      What changed                              Tree stage     Routed,     Sign-off
                                                      (late, ps)     flow (ps)   (ps)
==========  ========================================  =============  ==========  ==========
tree        release 1.0: the builder's whole tree     --             112.5       112.7
hub-1       five bands, one for the channels, each    groups 488 to  107.1       not run
            engine behind a pin buffer, all padded    524
            to the latest group
hub-2       gates over 150 um wide fed on their own   groups 446 to  121.8       not run
            paths, engines on the hub, four channel   482
            arms
hub-2b      hub-2, with the ECO sizing a slow leaf    as hub-2       147.2       not run
            up instead of adding a repeater
hub-3       one gate copy a band, every gate at its   groups 442 to  92.6        94.1
            registers' middle, the top 10 ps ahead    472
hub-3a      hub-3 with -max_skew 15 on the band       groups 453 to  106.6       not run
            trees                                     495
hub-3b      hub-3 with only split gates moved         groups 560 to  115.1       not run
                                                      589
==========  ========================================  =============  ==========  ==========

What limited each:

* hub-1: the monitor's hold gates each clock registers in both the north
  and the south band. Their branches crossed the vertical channel and
  routed up to 544.5 ps, against 527 ps for the engines' latest sink.
* hub-2: the wide gates' own paths met their window before routing, but the
  channel leaves routed with 73 ps edges at FF, and the ECO's clock
  repeaters in front of two flops made them the latest sinks (513.4 ps).
  Sizing the leaf buffer up instead rerouted the leaf worse (538.8 ps).
* hub-3a: deeper band trees came out later than the engines, which were
  then padded by 22 ps, and the channel arms spread more after routing.
* hub-3b: the reorder's gates, left where the placement put them, made the
  east band 100 ps later than the engines, and the flat insertion rose to
  600.9 ps against 590 ps.

hub-3 is kept. Two faults were found on the way and mended in the flow:

* Each distribution net first had the name of its buffer. Sign-off's check
  of the parasitics then found no parasitics on 42 of them, and its slack
  check read +0.8 ps of setup, from the engine's ``out_valid`` to a capture
  gate of the reorder. With names of their own, all nets are annotated and
  the slack reads +12.0 ps.
* The setup swap stage once changed a BUFx4f into a BUFx5, whose pin lies
  elsewhere, and left an open net. Such swaps now go back to the SLVT cell
  of the cell's own size.

Results
-------

Figures of hub-3 against release 1.0. The hub-3 sign-off figures come from
``signoff run --only parasitics,slack,corners`` and the project's scripts on
its parasitics, on the layout of commit 76746e2 (run hub-3-check).

==========================================  ============  ============
Figure                                      signoff-2     hub-3-check
==========================================  ============  ============
Flat skew, SS (limit 100 ps)                112.7 ps      94.1 ps
Flat skew, FF                               74.3 ps       54.9 ps
Flat insertion, SS (limit 590 ps)           435.7 ps      495.1 ps
Top setup slack, sign-off                   +19.8 ps      +12.0 ps
Top hold slack, sign-off                    +8.3 ps       +13.0 ps
Flat setup WNS, func, SS                    +19.8 ps      +11.4 ps
Flat hold WNS, FF                           +8.3 ps       +13.1 ps
Top SLVT share, flow                        5.50%         5.30%
Top trunk nets below their layers           0             0 of 110
==========================================  ============  ============

The worst pair of hub-3 at SS is ``u_monitor.g_engine[3].corrected[1]``
(late, channels) against ``u_monitor.g_engine[0].corrected[7]`` (early,
north). The insertion rose by 60 ps, since the trunk to the crossing is
shared and all groups now wait for the engines.

Not checked
-----------

Only hub-3 was timed on sign-off's parasitics; the other designs missed on
the flow's and were not. The whole sign-off of hub-3 is the release run of
version 1.1. The engine's own tree was not shortened, so the derate floor
stands as release 1.0 measured it.
