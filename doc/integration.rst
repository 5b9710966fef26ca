canberra-fec integration notes
==============================

``canberra_fec`` is the SC-LDPC window decoder of the transport DSP, built on
ASAP7 for the 1.1 GHz grade, ``clk`` at 909 ps, under the long-life set-up.
It holds four hardened copies of ``fec_engine`` under one top level with five
SRAMs of its own, and you place it as one hard macro. These notes give what
you need to place, power, clock, constrain and test it from its views alone.
They describe the base of release 1.5.1, whose engine is release 1.4.1's
(the layout of commit 6dada30) and whose top is laid out from the mended RTL
of release 1.5.1 (commit 2539048); the section below gives what differs in
the wide-bank derivative. Unless a figure names another run or other
parasitics, it was measured by ``make handoff`` and by the sign-off runs of
both levels in the release build (run signoff-14), with the parasitics that
the layout flow extracted, which equal sign-off's.

The wide-bank derivative
------------------------

Release 1.5.1 also offers a derivative of the block for a chip whose memory set
has a 256-word by 256-bit SRAM: each engine holds one ``fakeram7_256x256``
per APP bank, seven macros an engine and 33 in the block. Its function,
ports, pin sides, clocks, modes, resets, scan chains and port budgets are
those of the base below, and you integrate it the same way. Its views come
from ``make VARIANT=wide handoff`` (in ``build/wide/handoff``), measured on
the layouts of commit 2539048 with the parasitics of its sign-off runs
(run signoff-13). Where it differs:

==============================  ========================  ========================
Figure                          Base                      Derivative
==============================  ========================  ========================
Outline of the block            581.850 x 365.310 um      580.824 x 364.770 um
Outline of an engine            201.312 x 127.440 um      200.988 x 127.170 um
Pin order                       doc/pin_order.rst         doc/pin_order-wide.rst
Insertion, clk to the latest    507.2 ps                  493.1 ps
sink at SS
Insertion, clk to an engine's   228.8 ps                  211.8 ps
``clk`` pin at SS
Engine, below its ``clk`` pin   276.8 ps                  275.8 ps (280.3 ps from
at SS                                                     the engine's own pin)
Flat skew at SS and FF          81.5 and 47.3 ps          77.7 and 46.3 ps
Block power, share run          289.24 mW                 267.68 mW
Static IR, engine and top       0.621% and 0.767%         0.624% and 0.742%
==============================  ========================  ========================

Both tops keep the core reset synchronizer's registers in a box at the
south mouth of the vertical channel. Both keep the top's clock trunks on M6 and M7 and the engines' on M5
and M6 (144 and 148 trunk nets, no miss). The derivative's views and GDS
carry the same cell names as the base's; take the pin order and the LEF from
the derivative's own hand-off, since its outline is 1.0 um narrower and
0.5 um lower, which moves every pin.

Changes in release 1.5.1
------------------------

Two defects of the top's RTL are mended, in both designs. A RESTART written
while the engines offer decision words no longer passes an old-chain word
into the new chain: the reorder takes and drops every word offered during
the restart. The first access after ``presetn`` now completes normally even
when ``presetn`` cut an access that was still waiting in the core, such as a
histogram read during the clearing after a core reset. No port, register,
reset length or timing rule changes, and you need to change nothing in your
software or your sequences.

Both tops are laid out again from the mended RTL; the engines are
unchanged. The base's top places its core reset synchronizer in the
derivative's box and holds 27 spare groups, 459 spares, one more than
before, in the south band under ``u_engine2`` beside the restart sequencer.
On the south edge the top's chain and test pins move 0.384 um east in the
base, and 0.672 um east in the derivative, whose ``pclk`` and ``presetn``
move 2.592 um east. The outlines, every other pin, every pin's layer and the
supply stripes are unchanged. Take the pin order from this release's
documents.

Changes in release 1.4.1
------------------------

Release 1.4.1 keeps the 1.1 GHz grade of release 1.4, ``clk`` at 909 ps, and
its RTL. The block serves any period from 909 ps to 1.0 ns, so it also serves
a chip that runs it at 1.0 GHz.

The port budgets keep their values, but are now counted from the mean clock
arrival at the block's registers as a number, added to each budget against
the clock's ideal edge (see Port budgets). Before, the constraints named the
register nearest the mean as a reference pin, and sign-off's timer counted an
output's budget from that register's late arrival: in every earlier release
the top's outputs were judged 46 ps too leniently at SS, and its inputs
46 ps too strictly. Release 1.4's outputs still met their budget read from
the mean (``dec_valid`` at +29.5 ps). If your flow reads the block's resolved
constraints, take them from this release: each budget there carries the
block's own mean arrival at its corner.

The engine holds its ``mon_*`` outputs 45 ps after its mean clock arrival,
5 ps more than before, so that the budget keeps at least 6 ps over what the
top's flat timing needs at both corners.

The top's spare groups are placed after the global placement, 26 groups and
442 spares, one more than before, in the west arm of the horizontal channel.
Both layouts are built again, and no spare is used. On the south edge
``pclk`` and ``presetn`` move 0.192 um west and the top's chain and test
pins 1.824 um west, and the 34 ``dec_`` pins on the east edge move 0.288 um
south. The outline, the west edge, every pin's layer and the supply stripes
are unchanged. Both netlists hold all spares, named ``spare_gNN_<kind>_<k>``,
with their inputs tied and their outputs open. Keep them through your own
flows: a tool that removes unloaded cells would take the spares, and with
them the metal-only path for later changes.

The changes of release 1.4 are described in its own integration notes at
commit 5df7c1d.

Outline and edges
-----------------

The block is 581.850 um wide and 365.310 um high, with its origin at the
south-west corner. Its signal pins sit on three edges, and the north edge
has none. The edges below are those of the block placed unrotated (R0).

=====  ====  =====  =======================  ===================================
Edge   Pins  Layer  Span along the edge      Interfaces
=====  ====  =====  =======================  ===================================
West   132   M4     y 170.220 to 190.092 um  LLR input, ``clk``, ``rst_n``
East   34    M4     y 173.772 to 176.940 um  decoded output
South  157   M5     x 56.652 to 525.132 um   APB, ``pclk``, ``presetn``, scan,
                                             ``test_mode``
North  0     --     --                       none
=====  ====  =====  =======================  ===================================

The south edge holds its pins in six groups, from west to east as below.

====================  ============================  ======================
Group                 Pins                          x along the south edge
====================  ============================  ======================
``u_engine0`` chains  ``scan_in`` and ``scan_out``  56.652 to 58.092 um
                      bits 0 to 7
``u_engine2`` chains  bits 16 to 23                 109.068 to 110.508 um
APB                   ``apb_*``, ``pclk``,          254.124 to 261.996 um
                      ``presetn``
Top chains and test   bits 32 to 35, ``scan_en``,   320.460 to 321.324 um
                      ``test_mode``
``u_engine3`` chains  bits 24 to 31                 481.740 to 483.180 um
``u_engine1`` chains  bits 8 to 15                  523.692 to 525.132 um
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
fec_engine      0.621%  0.577%  IR check of sign-off run ``fec_engine_full``
                                (signoff-14)
canberra_fec    0.690%  0.767%  IR check of ``canberra_fec_full`` in the same
                                run, with the engines' currents
Both levels     1.311%  1.344%  sum of the two rows
Left for the    0.689%  0.656%  2% less both levels
chip's grid
==============  ======  ======  ===============================================

Each level is within its share. The engine's worst drops are 4.35 mV on VDD
and 4.04 mV on VSS, at two of its FIFO macros. The top's worst drops are
4.83 mV on VDD and 5.37 mV on VSS of 700 mV, both at ``u_engine0``.

The drops are estimates. Each level's currents come from its power check, in
which the SRAMs draw the power of their typical-only models, 49.8 of the
engine's 68.2 mW in the engine's share run at 909 ps (22.5 mW of it the fixed
power that the limits give the SRAMs). The top's power check counts each
engine at that figure and gives 289.2 mW for the block, both at TT.

Clocks
------

=============  ======  =========  ==========================  =====================
Clock          Port    Edge       func                        shift
=============  ======  =========  ==========================  =====================
``core_clk``   clk     west       909 ps                      10 ns from the tester
``apb_clk``    pclk    south      10 ns, asynchronous to clk  10 ns from the tester
=============  ======  =========  ==========================  =====================

The block is timed with ``core_clk`` at 909 ps and serves any period from
909 ps to 1.0 ns.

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
clk   SS      482.8 / 493.1 / 507.2  445.3     24.4    445.3 / 24.4
clk   FF      301.6 / 314.9 / 328.3  294.3     26.7    294.3 / 26.7
pclk  SS      54.0 / 55.0 / 55.6     49.0      1.6     49.0 / 1.6
pclk  FF      30.7 / 31.5 / 32.1     29.2      1.4     29.2 / 1.4
====  ======  =====================  ========  ======  ==============

The functional and the shift mode give the same figures, since both clocks
reach their sinks through the same tree in either mode. ``clk`` reaches 30,855
sinks, of which 30,802 are flops, and ``pclk`` reaches 67 flops. The design
specification allows 590 ps at SS to every sink (section Budgets), and the
largest is 507.2 ps, at ``u_monitor.corrected_in[37]`` in the top.
Since release 1.2.1 the flow extracts the routed layout as sign-off does, so
the flow's figures equal sign-off's.

The top's clock runs from the ``clk`` port along the horizontal channel to a
hub at the crossing of the channels, which drives the four engines' ``clk``
pins and one path to each band of the top's flops. Each engine's ``clk`` pin
is reached from the top's ``clk`` port 226.5 ps to 228.8 ps late at SS
(149.9 ps to 151.1 ps at FF), inside the 240 ps that the design
specification gives the top. Below its pin an engine adds the following, in
the top as placed and on its own with its own timing view.

=================  ======  =====================  ========  ======  ==============
Engine clk pin     Corner  Late insertion, min /  Boundary  Spread  Flow, boundary
                           mean / max (ps)        (ps)      (ps)    / spread (ps)
=================  ======  =====================  ========  ======  ==============
in the top, worst  SS      256.8 / 265.7 / 276.8  260.7     20.0    260.7 / 20.0
in the top, worst  FF      155.1 / 164.1 / 175.4  162.5     20.4    162.5 / 20.4
alone              SS      264.0 / 272.9 / 284.0  245.3     20.0    245.3 / 20.0
alone              FF      157.7 / 166.8 / 178.1  155.4     20.4    155.4 / 20.4
=================  ======  =====================  ========  ======  ==============

The worst engine in the top is ``u_engine2`` at both corners, and below
their pins the four engines differ by at most 0.5 ps at SS. The engine's
deepest sink at SS is 284.0 ps below its pin on its own and 276.8 ps in the
top, 46 ps inside the 330 ps that the design specification gives an engine,
and the top reaches the engine pins 11.2 ps inside its 240 ps. The block's
largest insertion of 507.2 ps stays 82.8 ps within the 590 ps limit. The
limit and both shares are kept in ``constraints/insertion_split.txt``, which
the timing scripts and these notes read. The table of every run is
``build/handoff/insertion_signoff.tsv``, and ``build/handoff/insertion.tsv``
holds the same runs with the flow's parasitics. These figures are those of
release 1.5.1's base, from the parasitics of sign-off runs
``fec_engine_full`` and ``canberra_fec_full``, and both tables hold the same
figures.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer in its own domain, and the flops take the synchronized
reset synchronously. With ``test_mode`` high the first stage of each
synchronizer is bypassed, so a reset acts one clock edge sooner.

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
its synchronizer is bounded to one core period (909 ps in func, 10 ns in
shift), and its hold is not timed, so drive both resets as asynchronous
inputs.

Port budgets
------------

Budgets are external delays against the port's clock, counted from the mean
clock arrival at the block's flops, the boundary figure above. The
constraints take that mean as a number at each corner and add it to every
budget against the clock's ideal edge, so an input's data counts from the
mean and an output settles the budget ahead of the next edge's mean. The
resolved constraints of the hand-off carry the sums, at the mean of their own
corner. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. The minimum delay is 0 for every port in both modes.

=============================  ==========  ==================  ==================
Ports                          Clock       func, maximum       shift, maximum
=============================  ==========  ==================  ==================
``llr_data``, ``llr_valid``    core_clk    input 400 ps        input 400 ps
``llr_ready``                  core_clk    output 450 ps       output 450 ps
``dec_ready``                  core_clk    input 400 ps        input 400 ps
``dec_data``, ``dec_valid``    core_clk    output 450 ps       output 450 ps
``apb_*`` inputs               apb_clk     input 5 ns          input 5 ns
``apb_*`` outputs              apb_clk     output 5 ns         output 5 ns
``scan_in``, ``scan_out``      core_clk    181.8 ps each way   2 ns each way
bits 0 to 34
``scan_in``, ``scan_out``      apb_clk     2 ns each way       2 ns each way
bit 35
``scan_en``                    both        181.8 ps (core),    2 ns on each
                                           2 ns (APB)
``rst_n``, ``presetn``         none        909 ps, no hold     10 ns, no hold
``test_mode``                  none        held at 0           held at 1
=============================  ==========  ==================  ==================

The LLR, decoded output and APB budgets are given in time, and they are the
same as at 1.0 ns. The scan budgets are a fifth of the clock's period and the
reset bound is one core period, so these two follow the grade's 909 ps in
func.

The APB handshake between the two clocks crosses inside the block through
synchronizers, and no path from your side crosses between them.

The engine's own ports are budgeted in its constraints against the mean clock
arrival at its registers, as below. At 909 ps the budgets of the stager bus,
the decision bus and the scan inputs give the top's side 0.53 and 0.56 of the
period, since the top's paths to these pins are the longer ones. From
release 1.4.1 ``mon_*`` is held 45 ps, and the other hold budgets are
unchanged. The last column gives, from the flat timing of both
sign-off runs, what the top needs at each group. For an output it is the
time after the engine's mean clock arrival until which the top's captures
need the old value, with the shared clock path credited, and for an input
the earliest arrival of new data at the top's driver. Each lies within its
hold budget. ``mon_*`` keeps 5.4 ps at SS, at ``u_engine3``'s
``mon_corrected[4]``, under the 6 ps that release 1.4.1 kept as the margin
of every budget (open item below).

===========================  ======  ================  =======  ================
Engine ports                 Dir     Setup, maximum    Minimum  Flat hold, SS /
                                                                FF (ps)
===========================  ======  ================  =======  ================
``in_data``, ``in_valid``    input   0.53 of the       0        --
                                     period, 481.8 ps
``in_ready``                 output  half, 454.5 ps    -40 ps   -203.1 / -111.8
``out_ready``                input   half, 454.5 ps    0        --
``out_data``, ``out_valid``  output  0.53 of the       -40 ps   +27.3 / +21.6
                                     period, 481.8 ps
``norm_*``, ``cfg_*``        input   half, 454.5 ps    0        --
``mon_*``                    output  half, 454.5 ps    -45 ps   +39.6 / +13.9
``rst_n``                    input   half, 454.5 ps    0        --
``scan_en``                  input   0.56 of the       -40 ps   +294.4 / +151.0
                                     period, 509.0 ps
``scan_in``                  input   0.56 of the       -40 ps   +79.2 / +41.0
                                     period, 509.0 ps
``scan_out``                 output  half, 454.5 ps    -40 ps   -77.5 / -35.5
===========================  ======  ================  =======  ================

Scan and test
-------------

Every functional flop is a mux-D scan flop on a chain of its own clock
domain, stitched by placement. The shift mode holds ``scan_en`` and
``test_mode`` at 1, with both clocks at 10 ns from the tester, and the
functional mode holds both at 0. ``test_mode`` also bypasses the first stage
of each reset synchronizer. ASAP7's scan flop has only an inverted output,
so a chain may invert its data.

The spare flops are on no chain, with SE, SI and D tied low. The ALARM flop,
``u_regs.signal_degrade``, is built from the RTL in release 1.4 and sits on
one of the top's core chains like every other functional flop.

Each engine has eight chains of 876 or 877 flops, and the top has three chains
of 880 or 881 flops in the core domain and one of 67 in the APB domain, 36
port pairs in all. A pattern takes as many shift cycles as the longest chain,
881. ``make handoff-scan-chains`` writes the table below from the stitching
reports of both levels. It follows each engine's ``scan_in[j]`` and
``scan_out[j]`` through the top's final netlist to a port, and fails if a port
pair is missing, if a chain comes back on another bit or if a chain of the
engine's report reaches no port.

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
scan_in[32]  scan_out[32]  clk    top, clk domain     880
scan_in[33]  scan_out[33]  clk    top, clk domain     880
scan_in[34]  scan_out[34]  clk    top, clk domain     881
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
      trunk     165       12.3       11.9       35.5     3226.0     3247.8
      leaf      356     1407.2     3316.8     3567.0     2668.7     1491.6
      lengths in um; 521 clock nets traced, 521 nets marked USE CLOCK in the DEF
      trunk wire 6473.8 um on M5-M6 and 59.6 um below M5, of which pin access may take 1.5 um a pin
    PASS clock trunk layers fec_engine: 165 trunk nets, 0 misses, trunk layers M5-M6
    clock wire by layer of canberra_fec from build/canberra_fec/final/6_final.def
      nets    count         M2         M3         M4         M5         M6         M7
      trunk     157        8.9        8.7       22.5       26.6     1929.3     1839.4
      leaf      186      495.4     1147.4     1133.2      878.2     1051.9     1015.3
      lengths in um; 343 clock nets traced, 343 nets marked USE CLOCK in the DEF
      trunk wire 3768.7 um on M6-M7 and 66.6 um below M6, of which pin access may take 1.5 um a pin
    PASS clock trunk layers canberra_fec: 157 trunk nets, 0 misses, trunk layers M6-M7
    PASS clock wires of fec_engine, canberra_fec

Both levels pass with no miss. The 59.6 um of engine trunk below M5 and the
66.6 um of top trunk below M6 lie within the pin access that the check
allows, 1.5 um a pin.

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
``insertion_signoff.tsv``             clock insertion of every port and engine pin,
                                      with sign-off's parasitics
``insertion.tsv``                     the same with the flow's parasitics
``clock_wires.txt``                   clock wire by layer of both levels
``scan_chains.rst``                   scan port pairs with their chains
``readback/``                         what each read-back found
====================================  ===============================================

Each timing view is written in a session of its own with one corner loaded,
from the functional constraints at 909 ps without their driving cells, so that
no driving cell is counted into the arcs. The SRAMs have only a typical model,
derated by 0.90 early and 1.10 (1.177 with aging at SS) late, so every figure
of a path through an SRAM, the views' SRAM arcs included, is an estimate. The
router warns that the views leave out path exceptions with ``-through`` or
``-to``, so a view may be tighter than the block. The views are written in the
functional mode, which holds ``scan_en`` and ``test_mode`` at 0, so they carry
no arcs for these two pins and none of the shift mode. Time the shift mode
with the netlists, parasitics and shift constraints of both levels.

The kit ships no layout for any of the five memories (``fakeram_256x128``,
``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x256`` and
``fakeregfile_64x64``). In the GDS each keeps its cell name and holds its
outline on 235/0 with its pin shapes and labels from its LEF on M4 (40/251
and 40/2), and you replace it with the memory's own layout.

Each view was read back in the tool that uses it. KLayout read the GDS with
one top cell, ``canberra_fec``, 285 cells under it, the four engines placed
and a bounding box of 581.850 x 365.310 um, equal to the abstract's. OpenROAD
read each abstract with its timing view and placed the block as a macro in a
wrapper that drives and samples every pin through a flop, with ``core_clk`` at
909 ps. The 323 signal pins of the top and the 247 of the engine matched
between LEF and Liberty. In the engine's view every pin but ``scan_en`` is on
a timed path. In the top's view 24 pins are on none: the 22 APB inputs that
the register map leaves unread (``apb_paddr[1:0]`` and ``apb_pwdata[31:12]``),
``scan_en`` and ``test_mode``.

==============  ======  ==================  =================  ===============
View            Corner  Pins, LEF/Liberty   Setup slack (ps)   Hold slack (ps)
==============  ======  ==================  =================  ===============
canberra_fec    SS      323 / 323           189.7              115.8
canberra_fec    FF      323 / 323           551.1              53.2
fec_engine      SS      247 / 247           484.4              156.4
fec_engine      FF      247 / 247           701.4              78.9
==============  ======  ==================  =================  ===============

Open items
----------

=====================  ======================================================
Item                   State
=====================  ======================================================
Whole sign-off         closed: SIGNOFF PASS at both levels with every project
                       script, the base in run signoff-14 and the derivative
                       in run signoff-13, and ``--release`` PASS at both
                       levels of each.
Port budgets           counted from the mean clock arrival as a number since
                       release 1.4.1. Open: the base's ``mon_*`` keeps 5.4 ps
                       over its need at SS, under the 6 ps margin.
Spare reach            closed: every register of the top within 50.9 um of a
                       group in the base and 56.0 um in the derivative, of
                       the engine within 29.4 and 31.3 um.
Cell counts            open: 32,649 cells per engine and 15,754 at the top
                       outside the spares in the base, against targets of
                       32,000 and 15,000.
Main bench race phase  open: the locked bench's race phase finds no meeting
                       at 909 ps; a race bench of its own tests the rule.
Memories               placeholders in the GDS and typical-only timing
=====================  ======================================================
