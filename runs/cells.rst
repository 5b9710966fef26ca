Cell counts by kind
===================

The engine grows from 23,599 synthesized cells to 42,681 routed, and the
top from 6,633 to 17,912. Most of the growth is buffering. The placer's
timing-driven rounds keep their buffers, hold repair pays for the scan chain
and the SRAM inputs, and the top repeats its input bus across the die. The
tables below count every instance of each stage's DEF by kind, on the
layouts of run route-1 (commit c08b4ac). ``make cell-kinds`` prints them into
``build/records/cell_kinds.rst``, and ``make cell-kinds-selftest`` shows that
the count fails on a broken netlist, a broken or missing DEF, a count that
disagrees with the DEF's header or the synthesis summary, and an instance of
unknown origin.

The counts of this record are of run route-1, before releases 1.0 and 1.1.
The record Cells and power of release 1.1 renews them on the layouts of
that release, with the area of each kind, and the record Buffering, area
and power recovery for release 1.2 follows them through the recovery.

How the kinds are told apart
----------------------------

Each instance is classified by its master first, then by whether its name
is in the synthesized netlist, then by the name that the flow or the router
gave it. An instance that fits no rule stops the count.

==========================  ================================================
Kind                        Rule
==========================  ================================================
SRAMs and engines           a master outside the standard cell library
taps, row end caps          ``TAPCELL`` masters, row end caps named
                            ``PHY_EDGE_ROW``
fillers, decaps             ``FILLER`` and ``DECAP`` masters
tie cells                   ``TIEHI`` and ``TIELO`` masters, whether from
                            synthesis or from the repair of tie fanout
flops, clock gates          synthesized names on ``DFF``, ``SDF`` and ``ICG``
                            masters, which the scan swap keeps
port buffers                ``PORT_port``, made before the clock tree
scan out buffers            ``scan_buffer_PORT``, made by the stitching
clock tree buffers          ``clkbuf_``, ``clkload``, ``delaybuf``,
                            ``clock_repeater`` and ``ENGINE_clock_buffer``,
                            and the hub distribution's trunk, hub, band,
                            repeater, tap and delay cells
slew and fanout repair      ``load_slew``, ``wire``, ``fanout``,
                            ``max_length`` and ``max_cap``, and ``rebuffer``
                            and ``split`` first seen in ``3_1_global``
timing repair               ``remap``, ``clone`` and ``gate``, and
                            ``rebuffer`` and ``split`` first seen at a later
                            stage
hold buffers                ``hold``
synthesized logic           every other synthesized name
==========================  ================================================

repair_design and repair_timing name their buffers alike, so within the
tree and routing stages, where both run, the stage alone cannot split them.
There the rule counts ``rebuffer`` as timing repair. By the logs this moves
at most a few dozen cells a stage. In the tree stage, repair_design inserted
102 buffers, 79 of them named ``load_slew``. The scan out port of both
levels is driven by a buffer from synthesis, which the stitching reuses, so
that row stays empty.

Counts
------

The columns are the DEFs ``2_scan`` (floorplan), ``3_1_global``,
``3_place``, ``4_1_tree``, ``4_cts``, ``5_route``, ``5_2_eco`` and
``6_final``. The row of cells leaves out taps, fill and macros, as the stage
reports do.

fec_engine
~~~~~~~~~~

==================================  ======  =========  ======  ======  ======  ======  ======  ======  =======
Kind                                 synth  floorplan  global   place    tree     cts   route     eco    final
==================================  ======  =========  ======  ======  ======  ======  ======  ======  =======
SRAMs and engines                        9          9       9       9       9       9       9       9        9
taps                                     0        565     565     565     565     565     565     565      565
row end caps                             0      2,834   2,834   2,834   2,834   2,834   2,834   2,834    2,834
fillers                                  0          0       0       0       0       0       0       0  267,957
decaps                                   0          0       0       0       0       0       0       0        0
tie cells                                2          2     192     192     192     192     192     192      192
port buffers                             0          0       0       0     114     114     114     114      114
scan out buffers                         0          0       0       0       0       0       0       0        0
flops, plain                         7,013          0       0       0       0       0       0       0        0
flops, scan swapped                      0      7,013   7,013   7,013   7,013   7,013   7,013   7,013    7,013
clock gates                             36         36      36      36      36      36      36      36       36
clock tree buffers                       0          0       0       0     302     302     302     302      302
slew and fanout repair                   0          0  14,194  13,739  10,723  10,723  10,807  10,807   10,807
timing repair                            0          0       0     738   3,604   3,604   3,686   3,686    3,686
hold buffers                             0          0       0       0     332   4,927   4,975   5,514    5,514
synthesized logic                   16,548     16,548  16,264  15,680  15,079  15,079  15,017  15,017   15,017
cells, taps, fill and macros aside  23,599     23,599  37,699  37,398  37,395  41,990  42,142  42,681   42,681
all instances                       23,608     27,007  41,107  40,806  40,803  45,398  45,550  46,089  314,046
==================================  ======  =========  ======  ======  ======  ======  ======  ======  =======

canberra_fec
~~~~~~~~~~~~

==================================  =====  =========  ======  ======  ======  ======  ======  ======  =========
Kind                                synth  floorplan  global   place    tree     cts   route     eco      final
==================================  =====  =========  ======  ======  ======  ======  ======  ======  =========
SRAMs and engines                       9          9       9       9       9       9       9       9          9
taps                                    0      6,297   6,297   6,297   6,297   6,297   6,297   6,297      6,297
row end caps                            0      7,302   7,302   7,302   7,302   7,302   7,302   7,302      7,302
fillers                                 0          0       0       0       0       0       0       0  3,254,584
decaps                                  0          0       0       0       0       0       0       0          0
tie cells                               2          2      53      53      53      53      53      53         53
port buffers                            0          0       0       0      74      74      74      74         74
scan out buffers                        0          0       0       0       0       0       0       0          0
flops, plain                        2,704          0       0       0       0       0       0       0          0
flops, scan swapped                     0      2,704   2,704   2,704   2,704   2,704   2,704   2,704      2,704
clock gates                            42         42      42      42      42      42      42      42         42
clock tree buffers                      0          0       0       0     435     435     435     442        442
slew and fanout repair                  0          0  10,149   6,877   6,735   6,735   6,765   6,765      6,765
timing repair                           0          0       0     992   1,088   1,088   1,334   1,334      1,334
hold buffers                            0          0       0       0     646   2,097   2,329   2,732      2,732
synthesized logic                   3,885      3,885   3,885   3,781   3,781   3,781   3,766   3,766      3,766
cells, taps, fill and macros aside  6,633      6,633  16,833  14,449  15,558  17,009  17,502  17,912     17,912
all instances                       6,642     20,241  30,441  28,057  29,166  30,617  31,110  31,520  3,286,104
==================================  =====  =========  ======  ======  ======  ======  ======  ======  =========

Earlier records quote 36,621 and 14,652 placed cells. Those came from
earlier placements. The placements of route-1 hold 37,398 and 14,449.

Causes
------

Taps and row end caps lie outside the cell counts. The floorplan places a
well tap every 25 um and an end cap at each end of every row segment. Each
row that a macro's halo cuts ends twice more, which is why the engine, with
nine macros in columns, has 2,834 end caps. Both are required by the kit.

Slew and fanout repair
~~~~~~~~~~~~~~~~~~~~~~

In the engine this is 46% of the synthesized count routed, and 14,194 cells
after global placement. Of these, 13,559 are ``rebuffer`` cells that the
placer's timing-driven rounds inserted and kept, and 635 come from the
repair_design that follows::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 927.842 um^2 (+21.92%)
    [INFO RSZ-0034] Found 318 slew violations.
    [INFO RSZ-0038] Inserted 635 buffers in 587 nets.

The constraints set no fanout limit, only the 100 ps transition. Traced back
to their drivers, 4,863 of the placer's buffers sit behind the QN pins of
scan flops, 2,912 behind the carry and sum outputs of full adders and 816 on
``scan_en``, and the rest behind inverters and gates. Of the 6,832 nets that
the placer buffered, 5,473 drive one to three loads and hold 9,510 of its
buffers, and the 2,240 nets with a single load got 4,277. These buffers
serve the placer's timing estimate and not a limit. Global
placement with ``-timing_driven -keep_resize_below_overflow 0`` keeps the
timing weights on the nets but leaves the netlist alone. Run cells-2 in the
table below did that on the engine alone and routed 5,455 fewer cells with
more setup slack at the route stage. Plain placement without
``-timing_driven`` (cells-1) saved 5,729 cells but left less setup slack.

At the top, repair is 102% of the synthesized count. Its cause is distance.
The input bus goes from the stager to all four engines across the
577.6 x 361.0 um die. For example, the inverter ``_07647_`` drives
``in_data[76]`` of the four engines through 22 repeaters, and the top has 683
slew misses before repair (RSZ-0034). The timing-driven buffers are needed
here as the flow stands. Without them the route stage missed setup at SS, by
94.3 ps in cells-1-top and by 45.3 ps in cells-2-top.

Hold buffers
~~~~~~~~~~~~

The engine has 5,514 hold buffers, which is 23% of the synthesized count.
The fast-corner repair after the tree inserted 4,595 of them, on 4,361
endpoints, and the routed repair inserted 539 more. By the pins that each
buffer feeds in the routed layout, they are for the following.

=======================================  ==========  =======
Loads of the buffer                      fec_engine  top
=======================================  ==========  =======
scan inputs only                         2,642       1,359
scan inputs and logic                    440         176
SRAM inputs                              1,469       347
flop D pins                              566         845
other logic                              397         5
=======================================  ==========  =======

A chain links neighbouring flops from QN to SI with no logic between them.
Each link must therefore hold against the tree's skew (26.2 ps at SS), the
8 ps hold uncertainty and the flow's fast-corner hold margin of 20 ps. The
SRAM inputs need their macro's long hold. Hold in shift mode and at the
SRAMs is required. The margin is a flow setting with a written reason, since
routed input wires took up to 26 ps. It also falls on every scan link,
where routing adds little. With a margin of 10 ps the fast-corner repair
inserted 2,476 buffers instead of 4,595 (cells-5). No margin is changed
here, but a margin that leaves out the scan links would reclaim most of that
difference.

The dont-use pattern ``*xp*_ASAP7*`` of both levels also bars the kit's HB
delay cells, and the flow gives no reason for it. With ``HB*xp67`` allowed
from the tree stage on (cells-3), the routed engine had 4,651 hold buffers
instead of 5,514, and 1,444 fewer cells in all.

Timing repair
~~~~~~~~~~~~~

Timing repair is 16% of the synthesized count in the engine and 20% at the
top. In the engine's tree stage, four endpoints failed by up to 21.1 ps
before repair, yet repair_timing resized 7,800 cells, removed 3,436 buffers,
inserted 2,708 and rebuilt 497 cones of logic. It mostly replaces the
earlier repair buffers. Slew and fanout repair falls by 3,016 in that
stage, and the two kinds together change by 150. The router notes that it
sizes paths that had met (RSZ-9969). At the top, 992 timing repair cells
appear at placement, where the worst slack was -4.2 ps.

Clock tree
~~~~~~~~~~

The top's 442 clock buffers are 6.7% of its synthesized count. The tree
builder made 426 buffers for the 2,646 sinks of ``clk`` and 5 for the 67 of
``pclk``, and the flow adds one clock buffer for each engine and 7 clock
repeaters after routing. They are required by the 60 ps clock slew over
the top's area.

Experiments
-----------

Each experiment was run in a scratch copy of the flow from the route-1
databases, with the one change named, through the hold repair on the routed
database. Setup is the worst slack at SS after detailed routing, and hold
the worst slack at FF after the routed repair, both from the stage reports.

=============  ============  =================================  ========  =========  ========  ==========
Run            Level         Change                             Cells     Setup ps   Hold ps   Area um2
=============  ============  =================================  ========  =========  ========  ==========
route-1        fec_engine    none                               42,681    +67.1      +17.3     5,808.3
cells-1        fec_engine    no ``-timing_driven``              36,952    +57.2      +8.2      5,550.3
cells-2        fec_engine    ``-keep_resize_below_overflow 0``  37,226    +85.2      +13.7     5,553.6
cells-3        fec_engine    ``HB*xp67`` allowed after place    41,237    +63.2      +17.0     5,593.2
cells-4        fec_engine    cells-1 and cells-3                36,542    +63.7      +16.5     5,348.7
route-1        canberra_fec  none                               17,912    +15.1      +14.9     2,571.0
cells-1-top    canberra_fec  no ``-timing_driven``              16,775    -94.3      +11.8     2,428.2
cells-2-top    canberra_fec  ``-keep_resize_below_overflow 0``  17,287    -45.3      +17.3     2,542.0
=============  ============  =================================  ========  =========  ========  ==========

Run cells-5 changed the engine's fast-corner hold margin from 20 to 10 ps
and ran only the fast-corner repair after the tree. It inserted 2,476 hold
buffers, against 4,595 in route-1, and left 39,871 cells against 41,990.

The change that the numbers support is ``-keep_resize_below_overflow 0`` on
the engine's timing-driven placement. Both levels share the placement
script, so this needs a setting for each level, and the top keeps its
buffers. No flow file was changed.

What was not checked
--------------------

None of the experiments was filled, streamed or signed off, so their figures
are the flow's own estimates and extractions, not sign-off figures. The top
experiments used the engine views of route-1. Each layout was run once with
one seed. The split between the two repairs in the tree and routing stages
follows the naming rule above and was not traced cell by cell.
