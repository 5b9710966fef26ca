Clock trees of the top and the engine
=====================================

The routed levels before this change (run clock-0) missed three clock
targets at the top. The flat clock insertion script, the trunk layer script
and the SLVT share script reported, on the flow's own parasitics::

    check: clk flat skew                                  128.4 ps  limit   100  MISS
    check:   between u_monitor.g_engine[1].corrected[4]$_DFF_P_/CLK (late)
             and u_engine1/u_loader.entry_column[0][1]$_DFFE_PP_/CLK (early)
    check: u_engine1 insertion below its clk pin           270.1 ps  limit   260  over budget
    check: u_engine0 spread of late arrivals                32.6 ps  limit    30  over budget
    MISS trunk clknet_0__03484_ has 59.23 um below M6 (M5 40.61 ...)
    FAIL clock trunk layers canberra_fec: 273 trunk nets, 36 misses
    FAIL SLVT share canberra_fec: 27.67% of 17912 standard cells, limit 25%

Run clock-1 is the layout of this change, rebuilt from the floorplan at both
levels with ``make final-fec_engine views-fec_engine final-canberra_fec``.

Cause
-----

The tree builder balances on its own wire estimates, and these came from the
kit's layer values alone. Routed and extracted, a long branch came in up to
35 ps earlier than estimated, while a branch made mostly of buffers kept its
delay. The top's own sinks spread 33 ps at the clock tree stage and 66 ps
after routing. The clock repeaters that the ECO stage puts in front of pins
with slow edges made a few long branches later still.

Every clock gate came from synthesis as ICGx1. Behind such a weak gate the
net to the first buffer of the gated branch is slow, and the gated branches
were the latest sinks of both levels. Sizing them up alone took the engine's
spread from 32.6 to 24.0 ps and its insertion down by about 8 ps.

Most of the trunk lay on M6 and M7, but 36 nets dropped to M5 and below, the
longest runs along the vertical channel, where M7 is crowded. The routing
stages give the trunk layers once for all clock nets with
``set_routing_layers``, and the ECO routes the nets it touches again. The
cause inside the router was not traced further. The SLVT share came from the
repairs, not from the tree. Of the 4,956 SLVT cells, 3,891 were repair
buffers (3,003 from timing repair, 888 from slew repair) and 431 were tree
buffers.

Fix
---

* The tree and the repair behind it estimate wires from the extraction
  rules, at both levels (a router setting in the layout hooks).
* Clock gates are sized to ICGx4 before the tree is built, at both levels.
* The engine's sink clusters are at most 40 um across, down from 60 um.
* Every trunk net gets the trunk layers as its own routing rule (a router
  setting in the layout hooks), which the router and the ECO keep.
* At the top, repairs take no SLVT buffers. The tree keeps its SLVT buffers,
  as an LVT tree missed setup (see below).
* The plan's insertion split was set from the measured trees: 280 ps from the
  top's ``clk`` to an engine pin, 270 ps inside the engine, 40 ps spare.
* The flat clock insertion script also runs at FF.

Results
-------

All figures are from the project's scripts on the flow's parasitics
(``SIGNOFF_PARASITICS=flow``) and from the final timing reports.

==========================================  ============  ============
Figure                                      clock-0       clock-1
==========================================  ============  ============
Flat skew, SS (limit 100 ps)                128.4 ps      106.2 ps
Flat skew, FF                               not run       62.7 ps
Flat insertion, SS (limit 590 ps)           504.2 ps      426.2 ps
Flat insertion, FF                          not run       273.5 ps
Top's own sinks, spread of late arrivals    66.3 ps       55.6 ps
Top's own sinks, skew with derate           120.5 ps      103.6 ps
Engine ``clk`` pins from top ``clk``        195 to 217    158 to 164
Engine insertion below its pin              263 to 270    262
Engine spread of late arrivals              32.6 ps       19.2 ps
Worst clock slew, SS, top and engine        not run       59.0, 56.0
Clock repeaters of the ECO, top             7             0
Top trunk nets below M6                     36 of 273     0 of 163
SLVT share, top (limit 25%)                 27.67%        5.69%
SLVT share, engine                          2.90%         2.76%
Setup WNS at SS, engine and top             +29.0, +6.6   +63.7, +55.3
Hold WNS at FF, engine and top              +17.3, +14.9  +17.1, +18.4
Flat setup and hold WNS, func, SS           not run       +27.6, +36.5
Flat hold WNS, func, FF                     not run       +17.1
==========================================  ============  ============

The engine now meets its insertion share of 270 ps with 8 ps in hand and its
skew share of 30 ps with 11 ps. The top's engine pins sit 116 ps inside their
share.

Flat skew
---------

The flat skew still misses by 6.2 ps. Its worst pair is a late engine sink
against an early sink of the top's stager, and the top's own sinks spread
55.6 ps against their share of 30 ps. The tree builder reports 53.0 ps of
skew on the top's tree before routing, so the miss lies in the tree as built.
Three kinds of attempt were measured on trial layouts of the top, each timed
flat with the same script.

=====================================================  ==========  =================
Attempt                                                Flat skew   Kept
=====================================================  ==========  =================
Top flops on an engine's clock buffer only within      104.6 to    no
60 um of its pin, the rest on the main tree            131.3 ps
Tree options: ``-no_timing``, ``-may_skew 0``,         102.3 to    no
clusters of 40 um, 60 um between buffers               133.7 ps
Delay buffers after early groups of top sinks, up to   99.7 ps in  no
the engines' late window, in six rounds                one trial,
                                                       116.1 ps
                                                       rebuilt
=====================================================  ==========  =================

The reach limit and the tree options moved the flat skew by no more than
small changes elsewhere in the flow did, and the reach limit also took the
flops beside the engines off their engine's buffer, so none was kept.
``-max_skew`` 0 and 60 and ``repair_clock_tree`` were judged at the tree
stage alone, where the top's registers still spread 45 to 53 ps. The delay
buffers passed once by 0.3 ps, but the rebuilt layout took a routed clock
slew of 60.71 ps and a worse spread, so they were taken out again. A fourth
trial shifted the engine view's clock tree delays to the engines' late
window. The top's timing reads those delays as well, and setup at SS fell to
-76.9 ps, so the view stays as the timer writes it.

An LVT tree at the top gave 535.5 ps of insertion, 125.0 ps of flat skew and
-9.5 ps of setup at SS, so the tree stays SLVT. An LVT tree in the engine
was not tried.

Later runs
----------

With the split scan chains and the placement that keeps no repair buffers
in the engine (run route-2), the engine's tree again spent its whole 30 ps
bound and read a 32.6 ps spread. A bound of 20 ps took it to 20.6 ps, with
261.5 ps of insertion below the pin, and the flat skew to 103.6 ps, which the
top's own sinks now set (57.1 ps of late spread, 102.6 ps with derate). The
same 20 ps bound at the top gave 105.2 ps of flat skew and 473.6 ps of
insertion to the top's sinks, so the top keeps 30 ps.

==========================================  ============  ============
Figure                                      route-2       top bound 20
==========================================  ============  ============
Engine spread of late arrivals              20.6 ps       20.6 ps
Flat skew, SS                               103.6 ps      105.2 ps
Top's own sinks, spread of late arrivals    57.1 ps       53.3 ps
Top's own sinks, insertion                  426.0 ps      473.6 ps
==========================================  ============  ============

Not checked
-----------

The sign-off command's slack and electrical checks passed on clock-1 (36 of
36 and 13 of 13 items, setup slack 50.5 ps and hold slack 16.3 ps), with the
engine timed through its views. No other sign-off check was run on clock-1,
and the flat skew was not judged by the sign-off command. Equivalence with
the ICGx4 gates and the scan simulations were not run. The flat timing script
passed in both modes at SS and FF. The top's worst clock slew at SS is 58.95
ps at ``clkbuf_2_0__f__03484_/A``, 1 ps under the limit, on the branch behind
the monitor's hold gate, which lies in the middle of the die while its flops
lie in the south band. The ECO's clock repeaters would mend a slower edge
there, but they bring back skew.
