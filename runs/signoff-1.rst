First whole sign-off runs
=========================

Both levels were taken through the clock tree, routing, an ECO stage and
GDS (commit c08b4ac) and signed off with the installed command.

The engine's whole run (4.6 minutes) passed 28 checks and failed only on
record, because runs/signoff.csv had no row for it::

    SIGNOFF FAIL fec_engine (not signed off): 28 passed; failed: record

A second run with ``--record`` wrote its 14 figures (setup slack 21.8 ps,
hold slack 16.7 ps, 62.1 mW at the workload), and its pending row was
removed.

The top's whole run (55 minutes, on the layout before the last ECO) failed
on six checks::

    SIGNOFF FAIL canberra_fec (not signed off): 24 passed; failed: structure,
    crossings, ir, electrical, levels, record

================  ====================================  ==================================
Check             Cause                                 Fix and result
================  ====================================  ==================================
structure         22 APB inputs unread (address bits    listed under [[allow]] with the
                  1 and 0, write data 31 to 12)         register map's reason; passes
crossings         entries written before the reset      entries renamed to the registered
                  bypass moved; the registered core     reset, the shift-mode entry
                  reset into the APB domain unlisted    removed; passes
electrical        one clock net at 114 ps and three     slew repair and port buffers in
                  ports without a buffer                the ECO stage; passes in a
                                                        ``--only slack,electrical`` run
ir                3.50% on VDD, 3.29% on VSS against    open, cause not found
                  1.2%, worst inside u_engine2
levels            the engine's run was older than       open until a whole engine run
                  the RTL                               passes
record            no row                                open
================  ====================================  ==================================

The project's own scripts, run on the final layouts with the router's
extraction, add four misses: flat skew 128.4 ps against 100 ps, the top's
SLVT share 27.67% against 25%, 36 top trunk nets below M6, and the IR share
of the two levels (about 4.15% against 2%). A second whole run of the top on
its final layout was not made in this pass.
