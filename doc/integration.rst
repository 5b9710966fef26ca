canberra-fec integration notes
==============================

``canberra_fec`` is the SC-LDPC window decoder of the transport DSP, built on
ASAP7 for 1.0 GHz under the long-life set-up. It holds four hardened copies
of ``fec_engine`` under one top level with five SRAMs of its own, and you
place it as one hard macro. These notes give what you need to place, power,
clock, constrain and test it from its views alone. Unless a figure names
another run, it was measured by ``make handoff`` on the final layouts of run
route-1 (see Runs), with the parasitics that the layout flow extracted.

Outline and edges
-----------------

The block is 581.904 um wide and 365.310 um high, with its origin at the
south-west corner. Its signal pins sit on three edges, and the north edge
has none. The edges below are those of the block placed unrotated (R0).

=====  ====  =====  ===================  ===================================
Edge   Pins  Layer  Span along the edge  Interfaces
=====  ====  =====  ===================  ===================================
West   132   M4     y 170.2 to 190.1 um  LLR input, ``clk``, ``rst_n``
East   34    M4     y 173.9 to 177.0 um  decoded output
South  97    M5     x 254.1 to 321.3 um  APB, ``pclk``, ``presetn``, scan,
                                         ``test_mode``
North  0     --     --                   none
=====  ====  =====  ===================  ===================================

Every pin, in order along its edge with its layer and centre, is listed in
the pin order of ``canberra_fec``, which the pin order script writes from
the final DEF. Bring each wire in on the pin's own layer, square to the
edge.

Power
-----

The block takes VDD and VSS on M9 only. Each rail has 27 stripes, 1.6 um
wide, that run north to south from y 2.151 to 363.159 um on a pitch of
21.6 um. The first VSS stripe is centred at x 4.16 um and the first VDD
stripe at x 6.76 um, so each VSS stripe has its VDD stripe 2.6 um to the east.
The block's own grid has rails on M1 and M2 and straps on M5 to M9, and the
engines take their supplies on M6 from it. Land the chip's bumps or straps
on the stripes themselves.

The static drop budget is 2% of the supply per rail for the whole path from
the M9 pins to the cells, shared as 0.8% inside an engine and 1.2% in the top
level. Both levels were measured with ideal supplies on their own supply
pins, so the figures assume that the chip's grid holds the M9 stripes at the
nominal supply.

=============  ==========  ============  ==========================================
Level          VDD         VSS           Run
=============  ==========  ============  ==========================================
fec_engine     0.654%      0.607%        engine whole sign-off (First whole
                                         sign-off runs)
canberra_fec   3.499%      3.294%        top whole sign-off, on the layout before
                                         the last ECO (First whole sign-off runs)
Both levels    4.15%       3.90%         sum of the two rows
Remaining      none        none          2% less both levels
=============  ==========  ============  ==========================================

The top's drop is over its 1.2% share and leaves nothing for the chip's grid.
Until it is closed, treat the block as needing more than its budget.

Clocks
------

=============  ======  =========  ==========================  =====================
Clock          Port    Edge       func                        shift
=============  ======  =========  ==========================  =====================
``core_clk``   clk     west       1.0 ns                      10 ns from the tester
``apb_clk``    pclk    south      10 ns, asynchronous to clk  10 ns from the tester
=============  ======  =========  ==========================  =====================

Insertion was measured from each clock port to every flop and macro clock
pin, flat across the four engines, at SS with the long-life late derate and
at FF without aging. Late arrival is given as minimum, mean and maximum over
all sinks. The boundary figure is the mean, over the flops alone, of the
arrival midway between early and late, which is the point that the port
budgets below count from. It is the insertion that a neighbour's flops must
match on the same clock. The spread is that of the flops' late arrivals,
the skew that you see at the boundary.

=========  ======  ===========================  ==========  ======
Port       Corner  Late insertion, min / mean   Boundary    Spread
                   / max (ps)                   (ps)        (ps)
=========  ======  ===========================  ==========  ======
clk        SS      432.7 / 460.1 / 504.2        414.2       70.2
clk        FF      269.7 / 289.3 / 331.5        269.7       61.7
pclk       SS      54.8 / 56.7 / 57.4           50.4        2.6
pclk       FF      31.7 / 32.6 / 33.2           30.2        1.5
=========  ======  ===========================  ==========  ======

The functional and the shift mode give the same figures, since both clocks
reach their sinks through the same tree in either mode. ``clk`` reaches 30,742
sinks, of which 30,689 are flops, and ``pclk`` reaches 67 flops. The design
specification allows 590 ps at SS to every sink (section Budgets), and the
largest is 504.2 ps.

Each engine's ``clk`` pin is reached from the top's ``clk`` port 195.2 ps to
216.8 ps late at SS (125.7 ps to 141.4 ps at FF). Below its pin an engine adds the
following, in the top as placed and on its own with its own timing view.

=================  ======  ===========================  ==========  ======
Engine clk pin     Corner  Late insertion, min / mean   Boundary    Spread
                           / max (ps)                   (ps)        (ps)
=================  ======  ===========================  ==========  ======
in the top, worst  SS      237.6 / 257.0 / 270.1        248.1       31.3
in the top, worst  FF      144.1 / 158.4 / 170.0        154.9       24.8
alone              SS      240.9 / 260.4 / 273.5        232.7       31.3
alone              FF      142.5 / 156.8 / 168.5        145.5       24.8
=================  ======  ===========================  ==========  ======

The worst engine in the top is ``u_engine1``. The engine's deepest sinks are
up to 13.5 ps over the 260 ps share that the design specification gives an
engine, which the top's margin to 590 ps absorbs. The table of every run is
``build/handoff/insertion.tsv``.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer in its own domain, and the flops take the synchronized
reset synchronously. With ``test_mode`` high the synchronizers are bypassed,
so that the tester drives reset directly.

==========  ==========================================  ================================
Reset       Minimum length                              Alone, it does this
==========  ==========================================  ================================
rst_n       32 cycles of clk and 8 cycles of pclk,      The core returns to the chain
            both clocks running                         start and takes its reset
                                                        configuration. ``llr_ready`` and
                                                        ``dec_valid`` fall, an offered
                                                        output word is dropped, and APB
                                                        accesses end with
                                                        ``apb_pslverr``.
presetn     8 cycles of pclk and 32 cycles of clk,      ``apb_pready`` stays low. The
            both clocks running                         core keeps decoding with its
                                                        configuration, and an access cut
                                                        by the reset may have taken
                                                        effect.
==========  ==========================================  ================================

After ``rst_n`` rises, ``llr_ready`` rises within 8 cycles of clk, and an APB
access completes normally once its setup phase begins 6 or more cycles of
pclk after the rise. The full rules are in the canberra-fec interface,
sections Resets and APB. Inside the block each reset's path from its pin to
its synchronizer is bounded to one core period (1.0 ns in func, 10 ns in
shift), and its hold is not timed, so drive both resets as asynchronous
inputs.

Port budgets
------------

Budgets are external delays against the port's clock, counted from the mean
clock arrival at the block's flops, the boundary figure above. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The minimum
delay is 0 for every port in both modes.

=============================  ==========  ==================  ==================
Ports                          Clock       func, maximum       shift, maximum
=============================  ==========  ==================  ==================
``llr_data``, ``llr_valid``    core_clk    input 400 ps        input 400 ps
``llr_ready``                  core_clk    output 450 ps       output 450 ps
``dec_ready``                  core_clk    input 400 ps        input 400 ps
``dec_data``, ``dec_valid``    core_clk    output 450 ps       output 450 ps
``apb_*`` inputs               apb_clk     input 5 ns          input 5 ns
``apb_*`` outputs              apb_clk     output 5 ns         output 5 ns
``scan_in``, ``scan_out``      core_clk    200 ps each way     2 ns each way
bits 0 to 4
``scan_in``, ``scan_out``      apb_clk     2 ns each way       2 ns each way
bit 5
``scan_en``                    both        200 ps (core),      2 ns on each
                                           2 ns (APB)
``rst_n``, ``presetn``         none        1.0 ns, no hold     10 ns, no hold
``test_mode``                  none        held at 0           held at 1
=============================  ==========  ==================  ==================

The APB handshake between the two clocks crosses inside the block through
synchronizers, and no path from your side crosses between them.

Scan and test
-------------

Every functional flop is a mux-D scan flop on a chain of its own clock
domain, stitched by placement. The shift mode holds ``scan_en`` and
``test_mode`` at 1, with both clocks at 10 ns from the tester, and the
functional mode holds both at 0. ``test_mode`` also bypasses the reset
synchronizers. ASAP7's scan flop has only an inverted output, so a chain may
invert its data.

The current layout has six chains, one for each engine and two for the top.
``make handoff-scan-chains`` writes this table from the stitching reports of
both levels, following each engine's chain pins through the top's netlist to
its ports.

==========  ===========  =====  ==========================  =====
Scan in     Scan out     Clock  Chain                       Flops
==========  ===========  =====  ==========================  =====
scan_in[0]  scan_out[0]  clk    ``u_engine0``, its one      7,013
scan_in[1]  scan_out[1]  clk    ``u_engine1``, its one      7,013
scan_in[2]  scan_out[2]  clk    ``u_engine2``, its one      7,013
scan_in[3]  scan_out[3]  clk    ``u_engine3``, its one      7,013
scan_in[4]  scan_out[4]  clk    top, core domain            2,637
scan_in[5]  scan_out[5]  pclk   top, APB domain             67
==========  ===========  =====  ==========================  =====

The chains are to be split into 36 port pairs, so that bits 8k to 8k + 7 go
to engine k, bits 32 to 34 to the top's core domain and bit 35 to its APB
domain. The same target then gives their lengths.

Keep-outs and routing over the block
------------------------------------

The block routes its signals on M1 to M7 everywhere inside its outline, and
its grid takes M1, M2 and M5 to M9. Its abstract blocks M1 to M8 over the
whole outline, and on M9 only its supply stripes are taken. Route nothing of your own over the
block below M9, and keep your M9 wires off the stripes. Keep 1.08 um (four
rows) clear of cells around the outline, as the block does around its own
macros, so that no cell abuts its blocked layers.

The clock trunks run above the last buffer level on M5 and M6 in an engine
and on M6 and M7 in the top. The excerpt below, from
``build/handoff/clock_wires.txt``, gives the clock wire by layer in um.

::

    clock wire by layer of fec_engine from build/fec_engine/final/6_final.def
      nets    count         M2         M3         M4         M5         M6
      trunk     103       24.6       18.6       25.1     2280.1     2513.7
      leaf      236     1066.2     2809.6     3435.3     3361.2     1953.6
      trunk wire 4793.8 um on M5-M6 and 68.3 um below M5, of which pin access may take 1.5 um a pin
    PASS clock trunk layers fec_engine: 103 trunk nets, 0 misses, trunk layers M5-M6
    clock wire by layer of canberra_fec from build/canberra_fec/final/6_final.def
      nets    count         M2         M3         M4         M5         M6         M7
      trunk     273       70.5      101.8      179.7      508.7     5319.6     4115.2
      leaf      213      645.1     1609.4     1397.4      894.4      692.0      498.4
      trunk wire 9434.8 um on M6-M7 and 860.7 um below M6, of which pin access may take 1.5 um a pin
    FAIL clock trunk layers canberra_fec: 273 trunk nets, 36 misses, trunk layers M6-M7

The engine passes, with 68.3 um of trunk below M5 in short pin stubs. In the
top, 36 of the 273 trunk nets run more than pin access below M6, up to 59 um,
mostly on M5.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the final
databases of both levels, reads each one back, and fails if any step fails.
Its parts can be run alone as ``make handoff-views``, ``handoff-readback``,
``handoff-insertion``, ``handoff-clock-wires``, ``handoff-scan-chains`` and
``handoff-pin-order``. ``make pin-order`` writes the pin order document
again from the final DEF, and ``make handoff-selftest`` shows each check
failing on a flawed input.

====================================  ===============================================
File                                  Content
====================================  ===============================================
``canberra_fec.gds``                  the top with the four engines, the standard
                                      cells and a placeholder for each memory
``canberra_fec.lef``                  abstract with the outline, the signal pins,
                                      the M9 supply pins and obstructions on M1 to M8
``fec_engine.lef``                    the engine's abstract, as the top reads it
``canberra_fec_SS.lib``,              timing views at SS (0.63 V, 100 C, long-life
``canberra_fec_FF.lib``               late derate) and at FF (0.77 V, 0 C) without
                                      aging
``fec_engine_SS.lib``,                the engine's timing views at the same corners
``fec_engine_FF.lib``
``LEVEL.v``                           final netlists of both levels
``LEVEL_SS.spef``, ``LEVEL_FF.spef``  parasitics of both levels at each corner
``LEVEL.MODE.CORNER.sdc``             resolved constraints of each level, mode
                                      (func, shift) and corner (SS, FF)
``insertion.tsv``                     clock insertion of every port and engine pin
``clock_wires.txt``                   clock wire by layer of both levels
``scan_chains.rst``                   scan port pairs with their chains
``readback/``                         what each read-back found
====================================  ===============================================

Each timing view is written in a session of its own with one corner loaded,
from the functional constraints without their driving cells, so that no
driving cell is counted into the arcs. The SRAMs have only a typical model,
derated by 0.90 early and 1.10 (1.177 with aging at SS) late, so every figure
of a path through an SRAM, the views' SRAM arcs included, is an estimate. The
router warns that the views leave out path exceptions with ``-through`` or
``-to``, so a view may be tighter than the block. The views are written in
the functional mode, which holds ``scan_en`` and ``test_mode`` at 0, so they
carry no arcs for these two pins and none of the shift mode. Time the shift
mode with the netlists, parasitics and shift constraints of both levels.

The kit ships no layout for any of the five memories (``fakeram_256x128``,
``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x256`` and
``fakeregfile_64x64``). In the GDS each keeps its cell name and holds its
outline on 235/0 with its pin shapes and labels from its LEF on M4 (40/251
and 40/2), and you replace it with the memory's own layout.

Each view was read back in the tool that uses it. KLayout read the GDS with
one top cell, ``canberra_fec``, 255 cells under it, the four engines placed
and a bounding box of 581.904 x 365.310 um, equal to the abstract's. OpenROAD
read each abstract with its timing view and placed the block as a macro in a
wrapper that drives and samples every pin through a flop. The 263 signal
pins of the top and the 233 of the engine matched between LEF and Liberty.
Every output of both views starts a timed path. In the top's view 24 inputs
reach none, the 22 APB inputs that the register map leaves unread
(``apb_paddr[1:0]`` and ``apb_pwdata[31:12]``) and ``scan_en`` and
``test_mode``, and in the engine's view ``scan_en`` alone.

==============  ======  ==================  =================  ===============
View            Corner  Pins, LEF/Liberty   Setup slack (ps)   Hold slack (ps)
==============  ======  ==================  =================  ===============
canberra_fec    SS      263 / 263           291.7              119.8
canberra_fec    FF      263 / 263           641.3              55.0
fec_engine      SS      233 / 233           506.8              164.7
fec_engine      FF      233 / 233           777.2              86.5
==============  ======  ==================  =================  ===============

Open items
----------

=======================  ==================================================
Item                     State
=======================  ==================================================
IR drop of the top       3.50% on VDD and 3.29% on VSS against its 1.2%
                         share; with the engine, 4.15% against 2%
Flat skew                128.4 ps at SS against 100 ps, with derate and
                         less the common path (project's own script)
Top trunk layers         36 of 273 trunk nets below M6 beyond pin access
SLVT share of the top    27.67% against 25%
Scan chains              six chains, to be split into 36 port pairs
Memories                 placeholders in the GDS and typical-only timing
Top whole sign-off       not passed (levels and record are open as well)
=======================  ==================================================
