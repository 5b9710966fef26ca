Buffering, area and power recovery for release 1.2
==================================================

Release 1.1 placed 37,373 standard cells per engine and 17,005 of the top's
own, and drew 62.1 mW per engine and 276.9 mW for the block. The record Cells
and power of release 1.1 splits both by kind and names the levers that no
limit requires. Release 1.2 aims at 32,000 cells per engine, 15,000 at the
top and 143,000 for the block, at 59.0 mW per engine and 263.0 mW for the
block, with at least +20 ps of setup in the engine, +10 ps at the top, +10 ps
of hold at FF at both levels and a flat skew of at most 95 ps at SS.

Changes
-------

Each change below went into the layouts of release 1.2.

SRAM clocks
    Each SRAM wrapper clocks its macro through a clock gate that the access
    enable opens, and the register file through one gate a port. The SRAM
    views charge their clock energy on every edge, and the enables are high
    in 4 to 24% of the workload's cycles. The benches pass unchanged, and
    sign-off's equivalence and RTL checks prove the netlists.

Scan links along the clock leaves
    After the tree the clock tree stage orders each clock's flops leaf by
    leaf, walking each leaf from where the one before ended, cuts the order
    into the same chains and relinks them. Buffers left without loads are
    removed. The engine has 6,722 links within a leaf and 283 between leaves
    (7,005 in all), the top 2,589 and 111. The hold margin of the links was
    left at the flow's 20 ps, since links within a leaf then need almost no
    buffer.

Scan flop sizes
    Repair may use SDFHx2 and SDFHx3, whose clock pins load the clock no
    more than SDFHx1's, in place of buffers behind a flop output. In the
    routed engine 2,316 flops are SDFHx2 and 79 SDFHx3.

Engine input hold budget
    The top's timing of release 1.1 delivers each functional engine input at
    least 83 ps (FF) and 121 ps (SS) after the mean clock arrival at the
    engine's registers. The functional inputs now have a minimum delay of
    0 ps, and the scan inputs and every output keep -40 ps. Flat timing
    checks the paths across the boundary.

Spare slack given back in the engine
    The engine's placement and repairs give slack beyond their target back
    for area and power. The top keeps it (see design T4 below).

The top's aim
    The top's distribution reads the engine's sink window from the engine's
    own clock report at SS, where release 1.1 used a window copied from
    release 1.0. Each band's padding starts a coarse cell short, and the
    trim cells include BUFx6f, BUFx8 and BUFx12f, whose steps are finer.

Delay cells stay barred
    The kit's HB delay cells were allowed for hold repair in designs E1 to
    E3 and barred again, with that reason written into the settings.

Engine designs
--------------

Each design ran from a working copy of the flow between commits ff40f4e and
4698c28. The kept designs, E9 and T7, are the flow of commit 4698c28.

Tree is the cell count after hold repair at the tree stage. Routed is the
final layout on the flow's own extraction: cells, setup at SS and hold at
FF. Sign-off figures come from the run named.

======  ==========================================  ======  ======  =======  ======
Design  Change over the row before                  Tree    Routed  Setup    Hold
                                                                    ps       ps
======  ==========================================  ======  ======  =======  ======
1.1     release 1.1 (run signoff-3)                 36,842  37,373  +53.9    +16.8
E1      SRAM clock gates, HB cells for hold,        35,497  37,313  +7.1     +18.7
        SDFHx2 and SDFHx3, routed hold margin 12
E2      scan links along the leaves, buffers held   33,191  34,985  +25.3    +19.0
        during hold repair
E3      slew repair after each hold repair          33,278  35,162  +22.7    +18.5
E4      no HB cells                                 33,568  34,601  +1.6     +16.6
E5      routed hold margin 10                       33,568  34,589  +1.8     +16.6
E6      input hold budget 0 ps, routed margin 12    33,006  34,102  +74.4    +18.1
E7      routed hold margin 5, as in release 1.1     33,006  33,340  +84.3    +17.6
E8      E7 with setup repair on few cells at        --      33,268  +58.9    +16.8
        placement
E9      E7 with spare slack given back              31,645  32,033  +58.8    +14.4
======  ==========================================  ======  ======  =======  ======

E1 to E3 failed the 100 ps data transition limit. Hold repair runs at FF,
where a delay cell in front of a long wire looks harmless, and at SS the HB
cells drove 1,204 (E1), 869 (E2) and 821 (E3) pins at up to 287 ps. In E2 the
repair had also turned slew repair buffers into delay cells, so E2 held the
existing buffers while it ran. A slew repair after each hold repair (E3) did
not help, because that repair ran at FF as well. Sign-off read E2 at
+23.2 ps of setup and +17.8 ps of hold (``signoff run --only
parasitics,slack``), within 2.1 and 1.2 ps of the flow.

In E4 and E5 the routed repair spent 942 and 930 buffers on 16 and 6 input
paths of ``in_data`` and ``out_ready``, and those on ``out_ready`` took the
setup slack of its path to a clock gate down to 1.6 ps. The minimum input
delay of -40 ps caused both (E6). In E6 the routed repair at a margin of
12 ps spent 955 buffers on four scan heads at -4.7 to +3.2 ps, so E7 went
back to release 1.1's 5 ps. The routed engine of E7 kept a hold slack of
17.6 ps on the flow's extraction, and the kept design E9 +14.1 ps at
sign-off.

E8 cut the placement repair to steps that change few cells. It left
placement with 35.9 ps of negative slack and saved 72 cells after routing.
E9 gives the spare slack back. A first run of E9 routed 31,752 cells, but
the relinking then moved a buffer input that also fed functional logic,
and gate-level simulation and the RTL check failed on 41 registers. The
stage stamp had left the tree stage stale after that fix, which the stamps
now prevent. Relinked correctly, E9 routes 32,033 cells, 33 over the target.
The remaining buffering is slew repair behind flop outputs (2,006, most of
them on two-load nets from a flop to a distant load) and hold at the SRAM
inputs (681 buffers for the macros' 50 ps hold).

Top designs
-----------

The top designs ran on the engine views of the engine design named. Skew is
the flat skew at SS on the flow's parasitics.

======  ====================================  ======  ======  ======  =======  ======
Design  Change                                Engine  Routed  Skew    Setup    Hold
                                                              ps      ps       ps
======  ====================================  ======  ======  ======  =======  ======
1.1     release 1.1 (run signoff-3)           1.1     17,005  92.6    +25.6    +13.0
T1      scan links along the leaves, scan     E7      15,767  105.0   +51.6    +13.6
        flop sizes, engine window from its
        own report
T2      coarse padding a cell short           E7      --      98.9    +49.8    +12.5
T3      faster trim cells                     E7      15,694  89.6    +51.0    +12.3
T4      spare slack given back at the top     E9      16,294  97.8    +50.7    +14.5
T5      T3 settings                           E9      16,199  84.9    +49.3    +12.9
T6      timing-driven placement's buffers     E9      16,301  --      +49.6    +14.4
        dropped
T7      T3 settings, kept                     E9      15,885  82.7    +53.5    +13.7
======  ====================================  ======  ======  ======  =======  ======

The engine of release 1.2 sinks its clock about 30 ps later than release
1.1's (278.4 to 299.7 ps below ``clk`` at SS against 248.3 to 268.9 ps), as
the tree now balances the SRAMs' clock gates. The aim rose from 467.1 to
500.6 ps, and in T1 the padding left bands up to 9 ps off their aim, so the
flat skew missed. The bands' coarse padding overshot once a trim cell of
18 to 20 ps was the best step (T2), and faster trims (T3) brought every band
within 3 ps of its aim.

T4 and T5 differ from T3 mainly in the engine's views. The top's count moves
by a few hundred cells between such runs, and none of T3 to T7 reaches
15,000. What remains is the input bus and the input hold:

- The slew and fanout repair of T7 is 6,922 cells. Each ``in_data`` bit
  runs from the stager in the west band to the engine pins at both ends of
  the vertical channel, about 400 um each way, and needs about 20 repeaters
  at the 100 ps limit.
- 551 of the top's 1,075 hold buffers sit on ``llr_data``, whose minimum
  input delay of 0 ps meets capture flops in the west band that are clocked
  up to 30 ps after the top's mean arrival.

Power
-----

Sign-off's power run on the engine of E9 (run signoff-4) gave 36.5 mW,
against 62.1 mW for release 1.1. The SRAMs' share fell from 33.5 to 7.9 mW of
what the instances draw. The block's figure is in the record of release 1.2.

What failed or was not checked
------------------------------

- The cell targets of 15,000 for the top and 143,000 for the block are
  missed by every design, and the engine's 32,000 by 33 cells in the kept
  design. They stand open in the README with these figures.
- No design moved the engines' input pins, which set the length of the
  input bus, or the top's ``llr_data`` budget. Neither was tried.
- Every design ran once with one seed. Only E2 and the kept designs went
  through sign-off.
