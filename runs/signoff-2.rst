Sign-off from a clean checkout
==============================

Both levels were rebuilt from a clean checkout of commit 3991ff6 into an
empty build folder, from synthesis through the ECO stages to GDS, and signed
off with ``make signoff SIGNOFF_FLAGS=--record``. The run took 54 minutes and
42 seconds with 8 layout threads, most of it in the top's whole run. The
engine's row in ``runs/signoff.csv`` came out equal to the one already
committed, and the top's row was written for the first time.

Verdicts
--------

::

    SIGNOFF PASS fec_engine: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS canberra_fec: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

The lock check had nothing to compare, because the checkout was made in a
folder that holds no copy of the locked limits beside it. It passes in CI and
in the working copy. Record is not applicable in a run that writes the
record. The top's levels check read the engine's PASS from the same run, on
the same GDS and RTL.

=======================  ==============  ==============
Figure                   fec_engine      canberra_fec
=======================  ==============  ==============
Setup slack, SS          +53.3 ps        +19.8 ps
Hold slack, FF           +12.4 ps        +8.3 ps
Static IR drop           0.653%          0.700%
Power at the workload    62.1 mW         277.9 mW
Die area                 25,655 um2      212,556 um2
Synthesized cells        23,605          6,638
Cell area                5,560.0 um2     2,599.1 um2
Wire length              314,201 um      337,928 um
=======================  ==============  ==============

The power of the three SRAM types rests on their typical views and the
specification's figures per macro, so power and IR drop are estimates.

The project's scripts
---------------------

The scripts read the sign-off runs' own netlists and extracted parasitics.
All but one passed::

    check: clk flat skew                          112.7 ps  limit   100  MISS
    check:   between u_monitor.corrected_in[11]$_DFF_P_/CLK (late)
             and u_monitor.u_unsat_update.sram_write$_DFF_P_/CLK (early)

========================================================  ==========================  ======
Script                                                    Result                      State
========================================================  ==========================  ======
Clock slew, both levels, func and shift, SS, FF and TT    at most 60 ps               pass
Flat insertion, SS                                        435.7 ps, limit 590         pass
Flat skew, SS                                             112.7 ps, limit 100         miss
Flat skew, FF                                             74.3 ps, limit 100          pass
Engine insertion below its pin, SS                        260.9 to 261.4 ps           pass
Engine spread of late arrivals, SS                        21.0 ps, share 30           pass
Flat timing, func and shift, SS and FF                    no negative slack           pass
SLVT share                                                1.68% engine, 5.50% top     pass
Clock trunk layers                                        no trunk net below          pass
Utilization                                               61.60% and 52.68%           pass
IR drop share of both levels                              1.353%, limit 2.0%          pass
Scan shift simulation                                     8 of 8, 36 of 36 chains     pass
Four-state check after reset                              no control output unknown   pass
========================================================  ==========================  ======

The worst pair of the flat skew lies inside the top. The monitor's flops that
capture an engine's counts hang on that engine's clock buffer and come late
with the engine's internal tree, while the monitor's other flops hang on the
main tree. The top's own sinks spread 62.3 ps late, and 112.7 ps with the
derate less the common path. The engines' late arrivals spread 21.0 ps. The
attempts on this miss are in the run record Clock trees of the top and the
engine.

What went before
----------------

Three earlier runs from clean checkouts stopped. At commit 728bd24 the top's
floorplan stage read engine views that were not built yet, because the top's
stages named the views as inputs only by content; they now wait for them,
and the top's synthesis waits for the engine's slow view. The run at commit
33ee8a7 was stopped by hand once a ``--only slack,electrical,grid,ir`` run of
the top on the same layout read -14.8 ps of setup on the reorder's select
path, where the flow read +10.1 ps; the swap stage now aims at 40 ps (commit
284272f). That run was stopped by hand as well, since its pending list still
held rows that the ``--only`` run had shown to pass, and the sign-off command
fails a pending row under which nothing fails.
