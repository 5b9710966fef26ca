Release 1.1
===========

Release 1.1 is the layout of commit 8250a73, which clocks the top through
the hub distribution. From one clean checkout of that commit beside the
locked limits, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` (run signoff-3) and ``make handoff``
were run, and then ``signoff run --release`` at both levels, each into its
own folder. The lock check was judged in every sign-off run and passed. The
layouts are those that the checks of run hub-3-check timed (record Clock
distributions of the top): the top's final netlist of the checkout equals
the working copy's.

========================  ==============================================================  ==============
Run                       Verdict                                                         Time
========================  ==============================================================  ==============
make signoff              SIGNOFF PASS at both levels; every project script passes        57 min 0 s
make handoff              every view built and read back; insertion also on sign-off's    3 min 39 s
                          parasitics
fec_engine --release      SIGNOFF PASS, 29 checks passed (record included)                5 min 42 s
canberra_fec --release    SIGNOFF PASS, 30 checks passed (record and levels included)     52 min 5 s
self-tests                every self-test of the scripts and the hand-off as expected     --
========================  ==============================================================  ==============

The project's scripts in ``make signoff`` read, on sign-off's parasitics:

.. code-block:: text

   check: clk flat insertion, worst at u_monitor.g_engine[3].corrected[1]$_DFF_P_/CLK    495.1 ps  limit   590  within
   check: clk flat skew                                                  94.1 ps  limit   100  within
   check:   between u_monitor.g_engine[3].corrected[1]$_DFF_P_/CLK (late) and u_monitor.g_engine[0].corrected[7]$_DFF_P_/CLK (early)
   check: clk flat skew                                                  54.9 ps  limit   100  within   (FF)
   check: PASS flat timing func SS: no negative slack        worst setup 11.4 ps, hold 25.1 ps
   check: PASS flat timing func FF: no negative slack        worst hold 13.1 ps
   PASS SLVT share canberra_fec: 4.79% of 17005 standard cells, limit 25%
   PASS clock trunk layers canberra_fec: 109 trunk nets, 0 misses, trunk layers M6-M7
   PASS IR drop share: 1.353% for both levels, limit 2.0%
   scan-sim: canberra_fec: 36 of 36 chains deliver the pattern at their reported length

The sign-off command's slack check of the top read +12.0 ps of setup at SS
and +13.0 ps of hold at FF, with the engine through its timing views. The
top's GDS of the hand-off has SHA-256 b55c147cd1e264d0 (first 16 digits).

Not covered: the SRAMs have typical-only timing and no layout in the kit, so
every figure through an SRAM is an estimate and the GDS holds placeholders.
Review rows R11 and R12 stay open with their reasons.
