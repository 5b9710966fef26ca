canberra-fec integration notes
==============================

``canberra_fec`` is the SC-LDPC window decoder of the transport DSP, built on
ASAP7 for 1.0 GHz under the long-life set-up. It holds four hardened copies
of ``fec_engine`` under one top level with five SRAMs of its own, and you
place it as one hard macro. These notes give what you need to place, power,
clock, constrain and test it from its views alone. Unless a figure names
another run or other parasitics, it was measured by ``make handoff`` on the
build of the release 1.3 runs, a clean checkout of commit a119e6f with the
project's scripts of a176877, with the parasitics that the layout flow
extracted, which equal sign-off's. Against release 1.2.1 the 34 ``dec_`` pins
on the east edge lie 0.096 um further south, and the outline and every other
pin are unchanged.

Changes in release 1.3
----------------------

Release 1.3 adds the register ALARM at offset 0x028 (interface description,
register map). Its bit 0, SD, reports a shift at table entry 7 until
software writes 1 to it, and an access to 0x028 no longer ends with
``apb_pslverr``. No port, pin, pin shape or other register changes, and the
decoding is unchanged. The top carries it as a metal-only change on the
layout of its base, which holds spare cells at both levels (specification,
section Spare cells), so the outline, the abstract, the pins, the engines and
every layer below M1 are those of the base. ``make check-metal-only``
compares them, and the views below are written from the top's database after
that change.

Both netlists hold the spare cells, named ``spare_gNN_<kind>_<k>``, with their
inputs tied and their outputs open, 340 in each engine and 425 at the top.
Keep them through your own flows: a tool that removes unloaded cells would
take the spares, and with them the metal-only path for later changes. The
top's netlist uses 19 of its spares for ALARM.

Outline and edges
-----------------

The block is 581.904 um wide and 365.310 um high, with its origin at the
south-west corner. Its signal pins sit on three edges, and the north edge
has none. The edges below are those of the block placed unrotated (R0).

=====  ====  =====  =======================  ===================================
Edge   Pins  Layer  Span along the edge      Interfaces
=====  ====  =====  =======================  ===================================
West   132   M4     y 170.220 to 190.092 um  LLR input, ``clk``, ``rst_n``
East   34    M4     y 173.772 to 176.940 um  decoded output
South  157   M5     x 56.748 to 525.228 um   APB, ``pclk``, ``presetn``, scan,
                                             ``test_mode``
North  0     --     --                       none
=====  ====  =====  =======================  ===================================

The south edge holds its pins in six groups, from west to east as below.

====================  ============================  ======================
Group                 Pins                          x along the south edge
====================  ============================  ======================
``u_engine0`` chains  ``scan_in`` and ``scan_out``  56.748 to 58.188 um
                      bits 0 to 7
``u_engine2`` chains  bits 16 to 23                 109.068 to 110.508 um
APB                   ``apb_*``, ``pclk``,          254.124 to 263.436 um
                      ``presetn``
Top chains and test   bits 32 to 35, ``scan_en``,   320.364 to 321.228 um
                      ``test_mode``
``u_engine3`` chains  bits 24 to 31                 481.836 to 483.276 um
``u_engine1`` chains  bits 8 to 15                  523.788 to 525.228 um
====================  ============================  ======================

Every pin, in order along its edge with its layer and centre, is listed in
the pin order of ``canberra_fec``, which the pin order script writes from
the final DEF. Bring each wire in on the pin's own layer, square to the
edge.

Power
-----

The block takes VDD and VSS on M9 only. Each rail has 54 stripes, 1.6 um
wide, that run north to south from y 2.151 to 363.159 um on a pitch of
10.8 um. The VSS stripes are centred from x 4.16 to 576.56 um and the VDD
stripes from x 6.76 to 579.16 um, so each VSS stripe has its VDD stripe
2.6 um to the east. The block's own grid has rails on M1 and M2 and straps on
M5 to M9, with M8 every 5.4 um and M9 every 10.8 um for each net, and the
engines take their supplies on M6 from it. Land the chip's bumps or straps
on the stripes themselves.

The static drop budget is 2% of the supply per rail for the whole path from
the M9 pins to the cells, shared as 0.8% inside an engine and 1.2% in the top
level. Both levels were measured with ideal supplies on their own supply
pins, so the figures assume that the chip's grid holds the M9 stripes at the
nominal supply.

==============  ======  ======  ===============================================
Level           VDD     VSS     Run
==============  ======  ======  ===============================================
fec_engine      0.579%  0.538%  ``make signoff`` of release 1.3 (run
                                signoff-7), engine level
canberra_fec    0.644%  0.719%  the same run, IR check of the top after the ECO
Both levels     1.223%  1.257%  sum of the two rows
Left for the    0.777%  0.743%  2% less both levels
chip's grid
==============  ======  ======  ===============================================

Each level is within its share, and the IR checks of both levels passed.
The top's worst drops are 4.51 mV on VDD and 5.03 mV on VSS of 700 mV, both
at ``u_engine0``. The project's IR share script, which adds each level's
worse rail, read 1.298% for both levels in the same run.

The drops are estimates. Each level's currents come from its power check, in
which the SRAMs draw the power of their typical-only models, 47.5 of the
engine's 63.8 mW in the engine's share run (22.5 mW of it the fixed power
that the limits give the SRAMs).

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
at FF without aging. The figures come from the netlists and parasitics that
sign-off extracted in the release run, and the last column gives the
boundary and spread with the flow's parasitics beside them.
``make insertion-notes`` writes the two tables below and the figures that
this section quotes into ``build/handoff/insertion_notes.rst``. Late arrival
is given as minimum, mean and maximum over all sinks. The boundary figure is
the mean, over the flops alone, of the arrival midway between early and
late, which is the point that the port budgets below count from. It is the
insertion that a neighbour's flops must match on the same clock. The spread
is that of the flops' late arrivals, the skew that you see at the boundary.

====  ======  =====================  ========  ======  ==============
Port  Corner  Late insertion, min /  Boundary  Spread  Flow, boundary
              mean / max (ps)        (ps)      (ps)    / spread (ps)
====  ======  =====================  ========  ======  ==============
clk   SS      472.7 / 479.7 / 493.7  433.4     21.0    433.4 / 21.0
clk   FF      292.0 / 307.8 / 318.0  287.7     26.0    287.7 / 26.0
pclk  SS      61.4 / 62.2 / 62.8     55.7      1.3     55.7 / 1.3
pclk  FF      35.8 / 36.6 / 37.1     34.0      1.2     34.0 / 1.2
====  ======  =====================  ========  ======  ==============

The functional and the shift mode give the same figures, since both clocks
reach their sinks through the same tree in either mode. ``clk`` reaches 30,847
sinks, of which 30,794 are flops, and ``pclk`` reaches 67 flops. The design
specification allows 590 ps at SS to every sink (section Budgets), and the
largest is 493.7 ps. Since release 1.2.1 the flow extracts the routed layout
as sign-off does, so the flow's figures equal sign-off's.

The top's clock runs from the ``clk`` port along the horizontal channel to a
hub at the crossing of the channels, which drives the four engines' ``clk``
pins and one path to each band of the top's flops. Each engine's ``clk`` pin
is reached from the top's ``clk`` port 208.7 ps to 209.4 ps late at SS
(139.5 ps to 140.2 ps at FF), inside the 240 ps that the design
specification gives the top. Below its pin an engine adds the following, in
the top as placed and on its own with its own timing view.

=================  ======  =====================  ========  ======  ==============
Engine clk pin     Corner  Late insertion, min /  Boundary  Spread  Flow, boundary
                           mean / max (ps)        (ps)      (ps)    / spread (ps)
=================  ======  =====================  ========  ======  ==============
in the top, worst  SS      264.1 / 270.6 / 282.3  263.4     18.2    263.4 / 18.2
in the top, worst  FF      161.0 / 168.0 / 177.2  165.5     16.2    165.5 / 16.2
alone              SS      268.1 / 274.6 / 286.3  247.2     18.2    247.2 / 18.2
alone              FF      162.4 / 169.4 / 178.5  157.8     16.2    157.8 / 16.2
=================  ======  =====================  ========  ======  ==============

The worst engine in the top is ``u_engine0`` at both corners. The engine's
deepest sink at SS is 286.3 ps below its pin on its own and 282.3 ps in the
top, 44 ps inside the 330 ps that the design specification gives an engine,
and the top reaches the engine pins 31 ps inside its 240 ps. The block's
largest insertion of 493.7 ps stays within the 590 ps limit. The limit and
both shares are kept in ``constraints/insertion_split.txt``, which the timing
scripts and these notes read. The table of every run is
``build/handoff/insertion_signoff.tsv``, and ``build/handoff/insertion.tsv``
holds the same runs with the flow's parasitics. These figures are those of
release 1.3 (run signoff-7).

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
bits 0 to 34
``scan_in``, ``scan_out``      apb_clk     2 ns each way       2 ns each way
bit 35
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

The spare flops are on no chain, with SE, SI and D tied low, and so is the
ALARM flop of release 1.3 (``spare_g04_flop_0`` at the top), which the ECO
took from a spare. Its faults are tested only through the register's
function, as a pattern of your own must do.

Each engine has eight chains of 876 or 877 flops, and the top has three
chains of 879 flops in the core domain and one of 67 in the APB domain, 36
port pairs in all. A pattern takes as many shift cycles as the longest
chain, 879. ``make handoff-scan-chains`` writes the table below from the
stitching reports of both levels. It follows each engine's ``scan_in[j]`` and
``scan_out[j]`` through the top's final netlist to a port, and fails if a
port pair is missing, if a chain comes back on another bit or if a chain of
the engine's report reaches no port.

===========  ============  =====  ==================  =====
Scan in      Scan out      Clock  Chain               Flops
===========  ============  =====  ==================  =====
scan_in[0]   scan_out[0]   clk    u_engine0, chain 0  876
scan_in[1]   scan_out[1]   clk    u_engine0, chain 1  877
scan_in[2]   scan_out[2]   clk    u_engine0, chain 2  876
scan_in[3]   scan_out[3]   clk    u_engine0, chain 3  877
scan_in[4]   scan_out[4]   clk    u_engine0, chain 4  877
scan_in[5]   scan_out[5]   clk    u_engine0, chain 5  876
scan_in[6]   scan_out[6]   clk    u_engine0, chain 6  877
scan_in[7]   scan_out[7]   clk    u_engine0, chain 7  877
scan_in[8]   scan_out[8]   clk    u_engine1, chain 0  876
scan_in[9]   scan_out[9]   clk    u_engine1, chain 1  877
scan_in[10]  scan_out[10]  clk    u_engine1, chain 2  876
scan_in[11]  scan_out[11]  clk    u_engine1, chain 3  877
scan_in[12]  scan_out[12]  clk    u_engine1, chain 4  877
scan_in[13]  scan_out[13]  clk    u_engine1, chain 5  876
scan_in[14]  scan_out[14]  clk    u_engine1, chain 6  877
scan_in[15]  scan_out[15]  clk    u_engine1, chain 7  877
scan_in[16]  scan_out[16]  clk    u_engine2, chain 0  876
scan_in[17]  scan_out[17]  clk    u_engine2, chain 1  877
scan_in[18]  scan_out[18]  clk    u_engine2, chain 2  876
scan_in[19]  scan_out[19]  clk    u_engine2, chain 3  877
scan_in[20]  scan_out[20]  clk    u_engine2, chain 4  877
scan_in[21]  scan_out[21]  clk    u_engine2, chain 5  876
scan_in[22]  scan_out[22]  clk    u_engine2, chain 6  877
scan_in[23]  scan_out[23]  clk    u_engine2, chain 7  877
scan_in[24]  scan_out[24]  clk    u_engine3, chain 0  876
scan_in[25]  scan_out[25]  clk    u_engine3, chain 1  877
scan_in[26]  scan_out[26]  clk    u_engine3, chain 2  876
scan_in[27]  scan_out[27]  clk    u_engine3, chain 3  877
scan_in[28]  scan_out[28]  clk    u_engine3, chain 4  877
scan_in[29]  scan_out[29]  clk    u_engine3, chain 5  876
scan_in[30]  scan_out[30]  clk    u_engine3, chain 6  877
scan_in[31]  scan_out[31]  clk    u_engine3, chain 7  877
scan_in[32]  scan_out[32]  clk    top, clk domain     879
scan_in[33]  scan_out[33]  clk    top, clk domain     879
scan_in[34]  scan_out[34]  clk    top, clk domain     879
scan_in[35]  scan_out[35]  pclk   top, pclk domain    67
===========  ============  =====  ==================  =====

Keep-outs and routing over the block
------------------------------------

The block routes its signals on M1 to M7 everywhere inside its outline, and
its grid takes M1, M2 and M5 to M9. Its abstract blocks M1 to M8 over the
whole outline, and on M9 only its supply stripes are taken. Route nothing of
your own over the block below M9, and keep your M9 wires off the stripes.
Between a VDD stripe and the next VSS stripe 6.6 um of M9 stays clear. Keep
1.08 um (four rows) clear of cells around the outline, as the block does
around its own macros, so that no cell abuts its blocked layers.

The clock trunks run above the last buffer level on M5 and M6 in an engine
and on M6 and M7 in the top. The excerpt below, from
``build/handoff/clock_wires.txt``, gives the clock wire by layer in um.

::

    clock wire by layer of fec_engine from build/fec_engine/final/6_final.def
      nets    count         M2         M3         M4         M5         M6
      trunk     171       13.3       12.3       38.0     3111.6     3367.2
      leaf      378     1364.2     3256.2     3301.4     2983.2     1445.9
      lengths in um; 549 clock nets traced, 549 nets marked USE CLOCK in the DEF
      trunk wire 6478.8 um on M5-M6 and 63.6 um below M5, of which pin access may take 1.5 um a pin
    PASS clock trunk layers fec_engine: 171 trunk nets, 0 misses, trunk layers M5-M6
    clock wire by layer of canberra_fec from build/canberra_fec/eco/7_eco.def
      nets    count         M2         M3         M4         M5         M6         M7
      trunk     143        8.0        8.3       22.2       26.9     1793.0     1777.5
      leaf      184      511.9     1249.8     1352.6      928.7     1281.2     1118.0
      lengths in um; 327 clock nets traced, 327 nets marked USE CLOCK in the DEF
      trunk wire 3570.5 um on M6-M7 and 65.4 um below M6, of which pin access may take 1.5 um a pin
    PASS clock trunk layers canberra_fec: 143 trunk nets, 0 misses, trunk layers M6-M7
    PASS clock wires of fec_engine, canberra_fec

Both levels pass with no miss. The 63.6 um of engine trunk below M5 and the
65.4 um of top trunk below M6 lie within the pin access that the check
allows, 1.5 um a pin.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the
engine's final database and the top's database after the metal-only change, reads each one back, and fails if any step fails.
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
``insertion_signoff.tsv``             clock insertion of every port and engine pin,
                                      with sign-off's parasitics
``insertion.tsv``                     the same with the flow's parasitics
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
one top cell, ``canberra_fec``, 244 cells under it, the four engines placed
and a bounding box of 581.850 x 365.310 um, equal to the abstract's. OpenROAD
read each abstract with its timing view and placed the block as a macro in a
wrapper that drives and samples every pin through a flop. The 323 signal
pins of the top and the 247 of the engine matched between LEF and Liberty.
In the engine's view every pin but ``scan_en`` is on a timed path. In the
top's view 24 pins are on none: the 22 APB inputs that the register map
leaves unread (``apb_paddr[1:0]`` and ``apb_pwdata[31:12]``), ``scan_en`` and
``test_mode``.

==============  ======  ==================  =================  ===============
View            Corner  Pins, LEF/Liberty   Setup slack (ps)   Hold slack (ps)
==============  ======  ==================  =================  ===============
canberra_fec    SS      323 / 323           235.7              122.2
canberra_fec    FF      323 / 323           635.7              56.2
fec_engine      SS      247 / 247           497.4              164.0
fec_engine      FF      247 / 247           775.4              87.1
==============  ======  ==================  =================  ===============

Open items
----------

=====================  ======================================================
Item                   State
=====================  ======================================================
Flat skew              closed in release 1.1: 94.1 ps at SS against 100 ps
                       (54.9 ps at FF) in ``make signoff`` from a clean
                       checkout at commit 8250a73, on sign-off's
                       parasitics. The designs tried are in the run record
                       Clock distributions of the top.
Whole sign-off         ``make signoff`` from a clean checkout at commit
                       8250a73 gave SIGNOFF PASS for both levels with every
                       project script passing, and both levels passed their
                       ``--release`` runs.
Memories               placeholders in the GDS and typical-only timing
=====================  ======================================================
