canberra-fec design specification
==================================

canberra-fec is a spatially coupled LDPC window decoder for a 100G coherent
transport DSP. Four identical engines (``fec_engine``) each decode one coupled
chain. The top level (``canberra_fec``) stages the LLR stream into them,
reorders their decisions onto one output, and closes a normalization loop
that is driven by a BER monitor. The block is built on ASAP7 for 1.0 GHz under
the long-life set-up of the requirements, and closed from release 1.4 at
1.1 GHz (909 ps), which serves the 1.0 GHz rating too. The engine is a hardened partition
placed four times.

Fixed names
-----------

=====================  =====================================================
Item                   Name
=====================  =====================================================
Levels                 ``fec_engine`` (partition), ``canberra_fec`` (top)
Instances              ``u_engine0`` to ``u_engine3``
Modes                  ``func``, ``shift``
Clocks                 ``core_clk`` on port ``clk``, ``apb_clk`` on ``pclk``
Resets                 ``rst_n`` (core), ``presetn`` (APB), both active low
Top port prefixes      ``llr_`` (west), ``dec_`` (east), ``apb_`` (south),
                       ``scan_`` and ``test_mode`` (south)
Engine port prefixes   ``in_``, ``out_``, ``mon_``, ``norm_``, ``cfg_``,
                       ``scan_``
Figures                ``FIGURE throughput_mbps`` (top bench),
                       ``FIGURE position_cycles`` (top bench, per engine;
                       the engine's main bench at one engine's share)
=====================  =====================================================

Code
----

The code is a (3,24)-regular protograph SC-LDPC code with lifting Z = 64
and coupling memory 2. Each position t holds 24 block columns of 64 code
bits (1,536 bits). Code bit 64j + b of a position is variable b of block
column j. Each position adds 3 block rows of 64 checks.

The coupled base matrix is split into B0, B1 and B2, each 3 x 24 with exactly
one nonzero in every column and eight in every row. Check row r of position c
joins block column j of position c - d when Bd has its nonzero of column j in
row r, with the circulant shift S[d][j]. The rows are fixed as

* B0 has column j in row (j mod 3),
* B1 has column j in row ((j + 1) mod 3),
* B2 has column j in row ((j + 2) mod 3).

A circulant with shift s joins check m (0 to 63) of the block row to variable
(m + s) mod 64 of the block column.

Columns 21, 22 and 23 carry parity and fall in B0 rows 0, 1 and 2. Because
no other column of B0 row r is a parity column, each parity column is found
from its own row alone, and encoding needs no iteration. Columns 0 to 20 are
information columns, so a position carries 21 x 64 = 1,344 information bits.

The shifts are listed in the table of circulant shifts below, which is the
table of record. The code script of the reference model (section
Verification) checks them against the properties that the schedule relies
on.

.. include:: shifts.rst

Properties that follow from the row assignment, for any shifts:

* the three rows of one position are disjoint in block columns, so their
  order does not change the decoding,
* with the rows of a position taken in the order 2, 1, 0, layers in
  adjacent slots share no block column, also from the last layer of one
  shift to the first layer of the next. (In the order 0, 1, 2, row 2 of
  position c and row 0 of position c + 1 share 16 block columns.)

Properties that the shifts were chosen for:

* in every block row, exactly 12 of the 24 edges have (j + S[d][j]) even,
  which is the bank rule of section APP memory,
* the girth printed by the code script (no cycle of length 4).

Window and schedule
-------------------

Quantization
~~~~~~~~~~~~

=================  ===========================================================
Quantity           Format
=================  ===========================================================
Channel LLR L      4-bit two's complement, -8 to 7; positive favours bit 0
APP value P        7-bit two's complement
V2C message Q      6-bit two's complement, saturated to -31 to 31
C2V message R      5-bit sign and magnitude, magnitude 0 to 15
Decision           bit = 1 exactly when P < 0
=================  ===========================================================

sat(x, m) clamps x to the range -m to m.

Window
~~~~~~

The decoder runs shifts numbered n = 0, 1, 2 and so on from the start of a
chain. Shift n has window index t = n - 3. It processes the check positions
c = t to t + 3, oldest first, and within one check position rows 2, 1 and 0.
Each block row is a layer, and a full shift has 12 layers of 48 cycles.
Shifts 0 to 2 skip the checks of negative positions and have 3, 6 and 9
layers. After each of them the next shift starts only once its write-back
has ended, because its last layer and the next shift's first layer can
share block columns.

A variable position p is in one of three states during shift n:

* known zero, when p < 0. Its bits are taken as decided zeros. Its memory is
  never read or written.
* frozen, when 0 <= p < t. It is decided, and read but never written.
* active, when p >= t. It is read and updated.

Position p is loaded before shift p starts (before shift 0 for position 0).
Loading sets each APP value P to its channel LLR L, sign-extended to 7 bits.
Position p is decided at the end of shift p + 3 (window index t = p). It is
retired (decisions sent out and corrected bits counted) during shift p + 4,
while it is frozen. Every position therefore takes part in four shifts
before it is decided, the first positions of a chain included.

Layer update
~~~~~~~~~~~~

A layer for check row r of position c has 24 edges, eight from each of B0,
B1 and B2. For each of its 64 checks, edge e (0 to 23, in the order of the
edge table of section Schedule ROM) carries the variable v_e with the APP
value P_e. The check's stored message from the previous shift is R_old_e.

1. Form the input of each edge.

   * Active edge, check position c < t + 3: Q_e = sat(P_e - R_old_e, 31).
   * Active edge, check position c = t + 3 (first shift of this check):
     Q_e = sat(P_e, 31), since no message is stored yet.
   * Frozen edge: Q_e = -31 when P_e < 0, else +31. No message is
     subtracted, because the frozen APP is never updated.
   * Known-zero edge: Q_e = +31.

2. Reduce the inputs. min1 and min2 are the smallest and second smallest
   ``|Q_e|``, idx is the edge of min1, and sp is the exclusive OR of the sign
   bits (sign bit 1 when Q_e < 0). The reduction starts from min1 = min2 = 31
   and idx = 0. An edge replaces min1 only when ``|Q_e|`` < min1 (the old min1
   then becomes min2), and otherwise replaces min2 only when ``|Q_e|`` < min2.
   When two edges tie for the minimum, min1 = min2 and R1 = R2, so the
   choice of idx among them changes no message, no decision and no count.

3. Form the two output magnitudes with the offset o and scale k of the
   shift::

       R1 = min(15, max(0, floor(k * min1 / 8) - o))
       R2 = min(15, max(0, floor(k * min2 / 8) - o))

4. Form each edge's new message. Its magnitude is R2 for edge idx and R1 for
   every other edge, and its sign bit is sp XOR sign(Q_e).

5. Update the active edges: P_e = sat(Q_e + R_e, 63). Frozen and known-zero
   edges are not written.

6. Store R1, R2, idx and sp of each check and the sign bit of every Q_e for
   the next shift. There R_old_e has the magnitude R2 when e = idx, else R1,
   and the sign bit sp XOR (stored sign of Q_e).

A check is unsatisfied when its sp is 1. The unsatisfied-check count of a
shift is the number of unsatisfied checks over all its layers (0 to 768).

Because the 64 checks of one layer touch each of its variables once, the
result of a layer does not depend on the order in which its checks or edges
are processed.

Offset and scale
~~~~~~~~~~~~~~~~

The offset o (0 to 3) and scale k (4 to 8, in eighths) of shift n are chosen
by the BER monitor (section BER monitor) and are in force for every layer of
that shift. R1 and R2 are formed from them at the end of each half-pass, so
a change never reaches a layer of another shift.

Retirement and counts
~~~~~~~~~~~~~~~~~~~~~

During shift n with t >= 1, position t - 1 is retired. Its decisions are the
sign bits of its APP values. Its 21 information columns go out as 64-bit
words, column 0 first, bit b of a word being code bit 64j + b. Its
corrected-bit count is the number of its 1,536 decisions that differ from
the channel decision (bit 1 exactly when L < 0). Shifts 0 to 3 retire
nothing and report a corrected-bit count of 0.

Engine
------

The engine works on one half of a block row at a time with 32 check lanes.
In half h (0 or 1), lane i takes check 2i + h of the layer. Because 64 is
even, the 32 variables that such a half needs from one block column all have
the parity (h + s) mod 2 for circulant shift s. APP memory stores each block
column as two processing words, the even and the odd variables, and lane i
needs element (i + floor((h + s) / 2)) mod 32 of that word. The rotator is
therefore a 32-way cyclic shift.

A half-pass reads one word for each of the 24 edges, one per cycle. A layer
takes 48 cycles and a shift 12 x 48 = 576 cycles of streaming. The
requirement allows 640 cycles per position, which leaves 64 cycles for the
shift boundary.

Units
~~~~~

================  ============================================================
Unit              Function
================  ============================================================
Schedule          edge ROM, layer, half and edge counters, memory addresses,
                  free-slot arbitration, shift start
APP memory        four ``fakeram_256x128`` as two banks of 256-bit words
Rotator           32 x 7-bit cyclic shift into the lanes, inverse shift on
                  write-back; the SRAM output is registered before it
Check lanes       32 lanes, each forming Q, running min1, min2, idx and sp
                  over 24 edges in a one-cycle compare-select loop
V2C FIFO          three ``fakeregfile_64x64`` as one 192-bit FIFO of
                  32 x 6-bit Q, depth 64
Minima memory     one ``fakeram7_64x256``
Sign memory       one ``fakeram_256x128``
APP update        P = sat(Q + R, 63), inverse rotation, write-back
Counters          unsatisfied checks of the shift, corrected bits of the
                  retired position
Loading           two 128-bit input words form the even and odd words of one
                  block column, channel signs collect into six words
Retirement        re-read of the frozen position t - 1, decision words onto
                  the decision bus, corrected-bit count
================  ============================================================

Schedule ROM
~~~~~~~~~~~~

For each row r the ROM lists the 24 edges (d, j, S[d][j]) of that row in
the processing order of half 0. Half 1 takes the same edges in reverse
order. The order is fixed as follows. List the row's edges by d and then by
j, both ascending. The edges with (j + S[d][j]) even take the even edge
numbers 0, 2, 4 to 22 in that order, and the others the odd numbers 1, 3, 5
to 23. Edge e of half 0 then needs a word of bank (e mod 2), which the bank
rule makes possible. The edge table is generated with the shifts (section
Code).

APP memory
~~~~~~~~~~

APP memory holds eight position slots (position p in slot p mod 8). A slot
has 48 processing words and 6 channel-sign words. Each bank holds 32 words
of every slot, at address 32 x slot + index.

======================================  ========================  ==========
Word                                    Bank                      Index
======================================  ========================  ==========
processing word of column j, parity w   (j + w) mod 2             j
channel-sign word k (0 to 5)            k mod 2                   24 + k/2
======================================  ========================  ==========

A processing word holds 32 APP values, element u (variable 2u + w) in bits
7u + 6 to 7u. Bits 255 to 224 are written as zero. A channel-sign word k
holds the channel decisions of columns 4k to 4k + 3, column 4k + q in bits
64q + 63 to 64q, bit b being variable b.

Half 0 of a layer reads the word of parity S mod 2, and half 1 the other
one, for each edge. The read bank is the cycle number of the shift modulo 2
(every layer starts on an even cycle, as 48 is even). With the edge order of
the ROM, half 0 reads bank (e mod 2) at edge e. In half 1 the order is
reversed and the parity is the other one, so the bank is again the cycle
number modulo 2.

The write-back of an edge follows its read by a fixed odd lag L, with
24 < L < 48. It therefore always uses the bank that is not being read. The
lag is below 48 so that a layer's write-back ends before the layer after
next starts to read, and consecutive layers share no column. A shift starts
only an even number of cycles after the previous one started, so the read
bank of a new shift is also opposite to the write-back still running from the
last layer of the previous shift.

Loading and retirement use the bank that is not being read, in a cycle with
no write-back. Frozen and known-zero edges leave such slots, 144 in a full
shift, and the boundary between shifts leaves more.

The per-shift load is as follows.

=====================  ==========================  ========================
Memory                 Reads                       Writes
=====================  ==========================  ========================
APP (two banks)        576 processing,             432 write-back,
                       48 + 6 retirement           48 + 6 loading
V2C FIFO               576                         576
Sign memory            144                         144
Minima memory          48                          48
=====================  ==========================  ========================

Sign and minima memories
~~~~~~~~~~~~~~~~~~~~~~~~

Both are indexed by check-position slot (position c in slot c mod 4).

The sign memory holds one bit for each edge of each check: for each
half-pass 24 edges x 32 lanes = 768 bits in six 128-bit words (edges
4m to 4m + 3 in word m, edge 4m + q of lane i in bit 32q + i). A check
position takes 36 words, at address 36 x slot + 6 x (2r + h) + m.

The minima memory holds, for each half-pass, two 256-bit words. Lane i
occupies bits 14i + 13 to 14i of the concatenated 512-bit pair (R1 in bits
3 to 0, R2 in 7 to 4, idx in 12 to 8, sp in 13), word 0 holding bits 255 to
0. A check position takes 12 words, at address 12 x slot + 2 x (2r + h) +
word.

The stored values of check c are read while the window index t is c - 2,
c - 1 and c, and are always those written in the shift before.

Engine ports
~~~~~~~~~~~~

Every engine output is driven by a flop and every engine input is registered
before logic, except the ready and valid pairs, which are used within the
cycle on the receiving side.

==================  ====  =====  ============================================
Port                Dir   Width  Function
==================  ====  =====  ============================================
clk                 in    1      core clock
rst_n               in    1      synchronous reset, already synchronized
in_data             in    128    shared input bus from the stager
in_valid            in    1      word on in_data is for this engine
in_ready            out   1      the engine takes a word in this cycle
out_data            out   64     decision word
out_valid           out   1      out_data holds a decision word
out_ready           in    1      grant: the word is taken in this cycle
mon_unsat           out   10     unsatisfied checks of the last shift
mon_corrected       out   11     corrected bits of the last retirement
mon_valid           out   1      one-cycle pulse: counts of a shift are final
mon_ready           out   1      ready to start the next shift
norm_offset         in    2      offset for the next shift
norm_scale          in    4      scale for the next shift
norm_valid          in    1      one-cycle pulse: register offset and scale
cfg_start           in    1      one-cycle pulse: start the next shift
cfg_restart         in    1      one-cycle pulse: return to the chain start
scan_en             in    1      scan shift enable, also on the clock gates
scan_in             in    8      scan chain inputs, bit k for chain k
scan_out            out   8      scan chain outputs, bit k for chain k
==================  ====  =====  ============================================

The engine takes the 48 words of a position in order, word 2j holding
variables 0 to 31 and word 2j + 1 variables 32 to 63 of column j (LLR k of
a word in bits 4k + 3 to 4k). It takes the words of position n + 1 while
shift n runs or after it ends, and of position 0 before shift 0. It keeps
in_ready low once the next position is complete, until the next shift
starts.

The stager may withdraw a word from in_valid that the engine has not
taken and offer another engine's word instead. An engine takes a word only
in a cycle with both in_valid and in_ready high, and receives its own words
in order.

norm_valid may come at any time after a start, and the offset and scale of
the last pulse before cfg_start are in force for that shift. The engine
applies the scale as given, since the monitor sends only 4 to 8. After
cfg_restart the engine is at the chain start, and a decision word already
offered stays offered until out_ready takes it. A reset drops it.

mon_ready is high when the next position is loaded, the retirement of the
current shift and its counts are done, and offset and scale for the next
shift have been registered since the last start. The top raises cfg_start
for all four engines in the same cycle.

Top level
---------

Input stager
~~~~~~~~~~~~

The stager accepts ``llr_data`` with ``llr_valid`` and ``llr_ready``. A frame
is 192 words: position f of chain 0 (48 words in code-bit order), then of
chains 1, 2 and 3. Frame f holds position f of every chain, and chain e is
decoded by ``u_engine``\ e. Two ``fakeram_256x128`` form a ping-pong buffer
of one frame each. A frame is written into one buffer while the other is
sent to the engines over the shared bus, one word per cycle, each word to
the engine whose chain it belongs to, the engines being served in turn.

Output reorder
~~~~~~~~~~~~~~

Retired words reach the reorder over one decision bus. The reorder grants
one engine per cycle, so its ``fakeram_256x64`` takes at most one write per
cycle. It holds two frames of 84 words (21 from each engine) and sends them
on ``dec_data`` with ``dec_valid`` and ``dec_ready`` as 32-bit words: for
frame f, the 42 words of chain 0, then of chains 1, 2 and 3. The decision
word of column j goes out as bits 31 to 0 first, then bits 63 to 32. When
both frames are in use, retirement waits, and so does the next shift.
While a restart is in progress the reorder grants every offered word,
whether or not its frame has room, and drops it, so that no old-chain word
is still offered when the new chain starts.

Each engine's word is captured beside the engine and taken to the SRAM's
write register through a one-hot AND-OR of the four captures, so that each
select stays with its capture and the word crosses the die once.

BER monitor
~~~~~~~~~~~

At the end of each shift the monitor receives the four unsatisfied-check
counts U0 to U3 and the four corrected-bit counts. It selects offset and
scale for the next shift from U = U0 + U1 + U2 + U3 (0 to 3,072). With the
monitor enabled (``CTRL.MON_EN``), the selected entry is the first i of the
threshold table (0 to 7) with U <= THRESH[i], or entry 7 when there is none,
and offset and scale are NORM_TABLE[i]. With the monitor disabled they are
FIXED_NORM. A scale field below 4 is taken as 4 and one above 8 as 8. Shift 0
of a chain is selected with U = 0.

The loop from the engines' count registers to the parameters registered in
all four engines takes seven cycles: engine output register, top input
register, sum, compare, select, top output register, engine input register.
The requirement allows nine.

The stager registers the chain start before the monitor and the register
block see it, since they sit across the die from ``llr_valid``. Shift 0's
selection and a commit applied at a chain start therefore follow the
chain's first stored word by one cycle more than a commit at a shift
boundary, which changes no selected parameter.

The monitor also keeps histograms in two ``fakeram7_256x32``, by
read-modify-write with a bypass for back-to-back hits on one word.

===========  ==========  ====================================================
Memory       Word        Content
===========  ==========  ====================================================
HIST_UNSAT   0 to 255    count of engine-shifts whose U_e >> 2 equals the word
HIST_CORR    0 to 247    count of engine-shifts whose corrected count >> 3
                         equals the word
HIST_CORR    248 to 251  sum of corrected bits of engine 0 to 3
HIST_CORR    252         number of shifts of the block counted (one a shift)
===========  ==========  ====================================================

Every word adds modulo 2^32. Every shift of every engine is counted, the
first four shifts of a chain included (with a corrected count of 0). After
every core reset the monitor writes zero to all words of both memories
before any update. APB reads of the histograms wait until that is done.

Configuration
~~~~~~~~~~~~~

The only copy of the configuration (CTRL, FIXED_NORM, THRESH, NORM_TABLE)
lives in the core domain, as a shadow set written over APB and an active set
that the decoder uses. Writing COMMIT requests a copy from the shadow set to
the active set at the next shift boundary. The boundary of shift n is

* for n = 0, the cycle in which the first word of the chain is accepted on
  ``llr_``,
* for n >= 1, the cycle in which the monitor receives the counts of shift
  n - 1.

At that boundary a pending commit is applied first, APPLIED_SHIFT is set to
n, and offset and scale for shift n are then selected with the new active
set. So the whole set changes at once and from a known shift.

Restart
~~~~~~~

Writing RESTART ends the current chain. The stager accepts input to the end
of the frame it is receiving (discarding that frame), then holds
``llr_ready`` low. A write that reaches the core between frames discards
none. The engines, stager and reorder return to the chain start, discarding
all old-chain data, without waiting for a shift. A word already offered on
``dec_data`` stays offered until it is taken, and no other old-chain word
follows it. Then ``llr_ready`` rises without waiting for that word to be
taken, and the next accepted word is word 0 of position 0 of the new chain.
A RESTART written while RESTART_PENDING is high has no further effect. To
start the new chain at a known frame, stop ``llr_valid`` at a frame boundary
before you write RESTART, and offer the new chain once RESTART_PENDING reads
0. Configuration and histograms are kept. Counts of the old chain that
arrive during the restart start no boundary and are not added to the
histograms.

Signal-degrade alarm
~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the register ALARM (offset 0x028) as the first change
after release. Carrier equipment raises a signal-degrade alarm when the
line's error rate nears the decoder's limit, and the monitor already marks
that point by selecting table entry 7 once the unsatisfied-check count
reaches the last threshold band. Bit 0 of ALARM, SD, sets when a shift
starts with entry 7 selected, that is when NORM_NOW bits 10 to 8 take the
value 7 for that shift, and holds until software writes 1 to it or the core
is reset. With the monitor disabled the entry reads 0, so SD cannot set. A
set and a clear in the same cycle leave SD set. The register adds no port,
changes no other register and leaves the decoding as it was. Its bits and
access rules are in the interface description (register map).

The change is made in the RTL and, on the released top, as a metal-only ECO
on spare cells (section Spare cells), so that release 1.3 keeps the base
layers of its base layout.

APB interface
~~~~~~~~~~~~~

The APB3 slave runs on ``apb_clk``. Every read and write goes through a
four-phase request and acknowledge handshake with two-flop synchronizers in
each direction, and ``apb_pready`` stays low until it completes. An access
whose request falls before the core has completed it, because ``presetn``
cut it, ends without an acknowledge, and the core then takes the next
request. Register details are in the interface description.

Clocks, resets and test
-----------------------

=============  ======  ===================================  =============
Clock          Port    func                                 shift
=============  ======  ===================================  =============
``core_clk``   clk     0.909 ns (1.1 GHz grade)             10 ns
``apb_clk``    pclk    10 ns, asynchronous to core_clk      10 ns
=============  ======  ===================================  =============

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes
through a two-flop synchronizer in its own domain, and the functional flops
take the synchronized reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset. With ``test_mode`` high the first stage of each
reset synchronizer is bypassed, so a reset acts one clock edge sooner. The
ready and valid outputs of every port are gated by the synchronized reset,
so no port accepts or offers a transfer from the edge at which its logic
enters reset.
Every clock-gate wrapper ORs the synchronized reset into its enable, so that
gated flops are clocked during reset.

==========  ========================================================
Reset       Minimum length
==========  ========================================================
rst_n       32 cycles of clk and 8 cycles of pclk, both running
presetn     8 cycles of pclk and 32 cycles of clk, both running
==========  ========================================================

These lengths let each domain's synchronizer, pipelines and its side of the
APB handshake clear, and let the other domain see the reset through its own
synchronizer. The outcome of each reset alone and of both together is given
in the interface description.

Every functional flop is a mux-D scan flop (SDFH) on a chain of its own
clock domain, and no chain ends on a synchronizer's first stage. Clock gates
are ICG cells with SE on ``scan_en``. The shift mode holds ``scan_en`` and
``test_mode`` at 1 by case analysis, and the functional mode holds both at 0.

The chains are stitched after a first global placement. The flops of one
clock are put in a single order, column by column from west to east, each
column walked away from the edge that holds the level's scan pins and the
next back towards it. That order is then cut into as many consecutive parts
as the clock has chains, so that the chains of one domain differ by one flop
at most. Once the clock tree is built, the chains are linked again in the
order of the clock leaves: leaf by leaf in the same columns, each leaf
walked from where the one before ended, and cut into the same parts. A link
within one leaf then needs no hold buffer. Each engine has eight chains and the top three in the core domain
and one in the APB domain. Bits 8k to 8k + 7 of the top's ``scan_in`` and
``scan_out`` reach chains 0 to 7 of ``u_engine`` k.

=================  ================  ========  =======  ======================
Chain              Ports             Clock     Flops    Shift a pattern
                                                        at 100 MHz
=================  ================  ========  =======  ======================
engine chain k     bit k, k = 0-7    core_clk  876-877  877 cycles, 8.77 us
top, engine k      bits 8k to 8k+7   core_clk  876-877  877 cycles, 8.77 us
top core           bits 32 to 34     core_clk  879      879 cycles, 8.79 us
top APB            bit 35            apb_clk   67       67 cycles, 0.67 us
=================  ================  ========  =======  ======================

A pattern takes as many shift cycles as the longest chain, 879 at the top,
which is 8.79 us at the 10 ns shift period, against 70.13 us for the single
engine chain of 7,013 flops that the chains replace. The flop counts come
from the chain reports of ``make place-fec_engine`` and ``make
place-canberra_fec`` at this revision.

The engine's scan pins sit at the west end of its outer long edge. Each copy
in the array therefore has them at the array's outer corner, and no scan
wire needs a channel between the engines. All 72 chain pins, ``scan_en`` and
``test_mode`` sit on the top's south edge. The pins of the two west engines
lie west of the ``apb_`` group, those of the two east engines at the east
end, and the top's own chains between the APB group and the east engines.

Floorplan
---------

Utilization is standard cells, taps and macros (at the top, the engines too)
over the core area: 54% in the engine and 52% at the top. The outlines
follow from the measured cell area. The plan's estimates stand beside the
figures measured at RTL freeze.

=====================  ============================  ============================
Figure                 Engine                        Top
=====================  ============================  ============================
Cells, plan            21,000                        13,000 of its own
Cells, synthesis       23,599                        6,608 of its own
Standard-cell area,    about 3,200 um2               about 2,000 um2
plan
Standard-cell area,    3,721.6 um2                   1,165.9 um2
synthesis
Macro area (LEF)       9,280.7 um2 (9 macros)        4,213.4 um2 (5 macros) and
                                                     4 engines of 25,662 um2
Core, plan             about 192 x 120 um            about 550 x 345 um
Core, measured         197.0 x 123.1 um              577.6 x 361.0 um
                       (24,260 um2)                  (208,500 um2)
=====================  ============================  ============================

Size after layout
~~~~~~~~~~~~~~~~~

The plan estimated about 21,000 cells per engine and 13,000 of the top's
own, about 97,000 for the block. Synthesis gives fewer at the top and more
in the engine, and layout adds the buffering that the long-life limits
require: the 100 ps data transition over the die, hold at FF with 20 ps in
hand (50 ps at the SRAM inputs) and the 60 ps clock transition. The figures
below are those of release 1.2 (run signoff-4, records Cells and power of
release 1.1 and Buffering, area and power recovery for release 1.2).

==============================  ============  ============  ============
Cells                           Engine        Top's own     Block
==============================  ============  ============  ============
Plan                            21,000        13,000        97,000
Synthesis                       23,557        6,634         100,862
Placed, release 1.1             37,373        17,005        166,497
Placed, release 1.2             32,033        15,885        144,017
==============================  ============  ============  ============

==============================  ============  ============
Buffering in release 1.2        Engine        Top's own
==============================  ============  ============
Slew and fanout repair          5,051         6,922
Timing repair                   840           1,008
Hold buffers                    1,904         1,075
Clock tree and distribution     445           205
==============================  ============  ============

The slew repair at the top is mostly the input bus, about 20 repeaters a bit
from the stager to the engine pins at both ends of the vertical channel. The
engine's slew repair sits mostly behind flop outputs on nets to distant
loads. Of the hold buffers, 681 in the engine serve the SRAM inputs and 551
at the top the ``llr_data`` inputs.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels carry spare cells, so that a change after
tape-out can be made in metal alone. They stand in fixed groups on legal row
sites clear of taps, hard blockages and each macro's halo by a further 3 um.
The engine places its groups after the scan swap, before the logic
placement. From release 1.4.1 the top places them after the timing-driven
global placement and before the detailed placement, which moves the cells
off them, so that a group moved or added changes the top's placement only
around it. No
later stage resizes, buffers, moves or removes a spare, since every spare
and each tie net is held with dont_touch. The spares are named
``spare_gNN_<kind>_<k>`` and the tie nets ``spare_gNN_tie_lo`` and
``spare_gNN_tie_hi``.

Each group holds 17 cells in three abutted rows, about 2.4 um by 0.8 um,
all of the R flavour for the lowest leakage and none of the barred weak
sizes. The NAND, NOR, AOI and OAI inputs go to the group's TIEHI and the
others to its TIELO, which splits the load between the two ties. Outputs
stay open.

=======  ==============  =====  ==============================================
Kind     Cells           Count  Use
=======  ==============  =====  ==============================================
inv      INVx2, INVx4    2, 1   polarity, drive for a short net
buf      BUFx2, BUFx4    1, 1   a slow net or a hold miss
nand2    NAND2x1         2      two-input logic
nor2     NOR2x1          2      two-input logic
aoi21    AOI21x1         1      two levels of logic in one cell
oai21    OAI21x1         1      two levels of logic in one cell
aoi22    AOI22x1         1      two levels of logic in one cell
xor2     XOR2x1          1      parity and compare changes
mux2     AO22x1          1      a multiplexer with a spare inverter on the
                                select, since the kit has no MUX2
flop     SDFHx1          1      a state bit, in the design's scan flop form
tie      TIELOx1,        1, 1   the group's ties
         TIEHIx1
=======  ==============  =====  ==============================================

The groups spread over every standard-cell region. In the engine two stand
up the middle of each logic column, one above and one below the minima
SRAM, and five along each of the north and south strips. At the top seven
stand beside the register block (``u_regs`` and ``u_apb``), over the APB
pins and up the south arm of the vertical channel, and the others along the
engines' edges in the four bands, in the arms of the channels and beside
their crossing. From release 1.4.1 one more stands in the west arm of the
horizontal channel, where the monitor's input registers lie, and from
release 1.5.1 one in the south band under engine 2, where the restart
sequencer lies. A change of about 20 cells in the register block then uses
no more than a quarter of the spares within 50 um of it.

============  ======  =====  =============  ===============================
Level         Groups  Cells  Share of the   Register to nearest group
                             placed cells
============  ======  =====  =============  ===============================
fec_engine    20      340    1.0%           at most 35 um
canberra_fec  27      459    2.8%           at most 60 um, and at least 80
                                            spares within 50 um of the
                                            register block
============  ======  =====  =============  ===============================

``make spare-reach`` measures these distances on each level's final DEF and
fails beyond them.

Each spare flop's clock pin joins ``clk`` before the clock tree stage, so
the tree builder balances it as any register and an ECO needs no change to
the tree. SE, SI and D are tied low, and no spare flop is on a scan chain. A
spare flop drawn into a change therefore stays off the chains, and its
faults are tested only through the functions that reach it. The spares'
own faults cannot be tested, since their outputs are not observed. The cost
of this choice is measured in the release record of release 1.3.

A change list names the base's own cells and nets, and most of these names
were made up by synthesis and the router. You therefore write the change
from queries that find each name by its function in the base's routed
netlist: the output or a pin of a register by its RTL name, the cell that
drives a register's D pin, the one cell that reads given nets, a pin of such
a cell, or the spares of a group with their masters. Buffers that the repairs
added are looked through. ``make eco-lookup`` answers the change's query file
on the base and fails on a query whose register, instance, pin or net the
base lacks, on a query that more than one cell answers, and when the change
list takes a base name that no query gives or leaves out an answer. Since
the names belong to one base, the change list is written again from the
answers for each new base. ``make eco-lookup-selftest`` runs the lookup on a
small netlist with good queries and with five bad ones.

``make eco-probe-ci`` runs the lookup, the change's stage, the base-layer
check and their self-tests on a probe of four registers, a few gates and two
spare groups, which the router lays out in seconds. These checks can
therefore run where the top's layout is not built. The probe has no engine,
so its base-layer check compares no engine GDS.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c32753b, from which the figures above come.
After freeze an RTL change needs a reason from a report, a review or a
failing test, recorded in its commit.

The freeze was lifted once after release, for the signal-degrade alarm of
release 1.3 alone (section Signal-degrade alarm). The layout keeps the base
design of release 1.2.1 and takes the alarm as a metal-only change. One more
change of release 1.3 touches only the engine's assertions: their arming
flag now starts set, because sign-off's gate-level run of the top's new main
bench started it cleared from a random state and armed the checks before
the engine's reset had acted. No synthesized netlist changed with it.

Release 1.4, the 1.1 GHz grade, lifts the freeze for two changes at the
top, each named with its path and slack in its commit. The stager registers
its chain start, whose path from ``llr_valid`` to the register block's
commit gate missed by 13 to 57 ps at 909 ps, and the reorder selects its
write word one-hot, whose binary select went out to the captures and back
and missed by 54 ps. Every locked bench run passes with both but the main
bench's race phase, whose fixed offset window is listed as a miss of the
grade. The compare-select on the two minima stays a one-cycle loop, and
the normalization loop stays at seven cycles, checked in every main-bench
run.

From release 1.4 on, the base design of a later metal-only change is the
RTL of the release's own commit. A new grade or release rebuilds every
layer from its RTL, with the spare groups placed to the plan above, and a
change list is written from queries on that base's netlist.

The engine is about 1.6:1. Its nine macros stand as columns across its
height in mirrored pairs (MY, logic, R0), so that every macro's pin edge
faces a logic column. Both APP banks face the lane and rotator columns, the
three FIFO register files stack into one 84 um column beside the lanes, and
the sign and minima macros face the control column. The band between the
84 um macros and the engine's long edges holds the pipeline registers, the
counters and the port logic. The data and scan pins (``in_``, ``out_``,
``scan_``) sit on the engine's outer long edge. Its ``clk``, ``mon_``,
``norm_`` and ``cfg_`` pins sit on the inner long edge at the end nearest the
centre of the array.

The top is a 2 x 2 array of engines with a horizontal and a vertical channel,
each at most 12 um wide, kept for the clock tree, the monitor loop and
power. The engines are placed R0 (``u_engine0``, north-west), MY
(``u_engine1``, north-east), MX (``u_engine2``, south-west) and R180
(``u_engine3``, south-east). The west band holds the stager, the input
ping-pong SRAMs, the ``llr_`` pins and the ``clk`` pin. The north and south
bands carry the shared input bus and the decision bus to the engines' outer
edges. The east band holds the reorder, its SRAM and the ``dec_`` pins. The
south band holds the APB registers, the BER monitor and the two histogram
SRAMs under the vertical channel, beside the ``apb_`` and ``scan_`` pins.

The routed top does not yet keep other signals out of the channels. The
engines' data pins face each other across the vertical channel, so the
reorder's engine select and the input bus from the stager take the channels
as their shortest paths, and the repairs put their buffers there. The
routing stage counts the cells and nets in each channel by kind. Closing
the channels to all other nets with routing obstructions cost 162 ps or more
at placement, and the clock tree built round them reached 547 ps of skew or
more, as the run record on signals in the channels gives (runs chan-2 and
chan-3). The clock tree needs the channels beyond its trunk.

Budgets
-------

Setup is timed at SS (0.63 V, 100 C) with 30 ps of uncertainty. Cells and
nets get 0.95 early and 1.05 x 1.07 = 1.1235 late. The SRAMs have only a
typical view, so they get 0.90 early and 1.10 x 1.07 = 1.177 late. Hold is
timed at SS and at FF with 8 ps of uncertainty, and FF takes 0.95 and 1.05
without aging. The SRAM clock-to-output of 218 ps derates to about 257 ps,
so every SRAM output is registered before any logic. SRAM figures rest on a
typical-only model and are estimates. Each SRAM is clocked through a clock
gate that its access enable opens (the register file through one gate a
port), since the model charges its clock energy on every edge and the
enables are high in 4 to 24% of the workload's cycles.

==========================================  ==================================
Budget                                      Value
==========================================  ==================================
Insertion delay, every flop and macro       590 ps: top ``clk`` to engine
clock pin, SS derated                       ``clk`` pin 240 ps, engine internal
                                            330 ps, 20 ps spare
Skew, all sinks of the block, flat at SS    100 ps: about 41 ps of derate
                                            that the engines' insertion sets,
                                            about 59 ps of raw spread for the
                                            engines and the top together
Clock of the top's flops                    from the hub at the crossing of
                                            the channels, each band's window
                                            10 ps ahead of the engines'
Maximum transition                          100 ps data, 60 ps clock, every
                                            corner
Static IR drop per rail                     2%: 0.8% in an engine, 1.2% at
                                            the top
Macro power for IR                          3 mW per 256x128 or 64x256,
                                            1.5 mW per smaller macro
SLVT cells                                  at most 25% at each level
Routing layers                              engine M1 to M6, top M1 to M7,
                                            power on M8 and M9 at the top
Clock trunks above the last buffer level    M5 and M6 in an engine, M6 and
                                            M7 at the top
Top port delays                             ``llr_`` and ``dec_`` inputs
                                            400 ps, outputs 450 ps; ``apb_``
                                            5 ns each way; ``scan_`` 2 ns in
                                            shift; each counted from the
                                            mean clock arrival at the
                                            block's registers
Engine ports                                registered on both sides; for
                                            setup half a period each way, 0.53
                                            of it on the stager and decision
                                            buses and 0.56 on the scan inputs,
                                            from the top's measured misses; for
                                            hold 0 ps on the functional
                                            inputs, -45 ps on ``mon_*`` and
                                            -40 ps on the other outputs and
                                            the scan inputs, each at least
                                            6 ps inside the
                                            top's measured arrivals and
                                            captures at SS and FF
Throughput                                  640 cycles per position and
                                            engine; 8,400 Mb/s for the block,
                                            9,240 Mb/s at the 1.1 GHz grade
==========================================  ==================================

The insertion split follows the clock trees of release 1.2 (run signoff-4).
The engine's tree balances the SRAMs' clock gates, and its deepest sink lies
308.6 ps below its ``clk`` pin at SS. The top reaches the engine pins in
208.4 ps to 210.2 ps. The engine's share of 330 ps keeps 21 ps over its
tree, and the top's share of 240 ps keeps 30 ps over its path to the pins,
because that path follows the trunk along the channels and moves with the
top's floorplan, while the engine's tree is closed on its own. The other
20 ps are spare. The largest insertion, 518.8 ps, stays within the 590 ps.
The timing scripts and the integration notes read the limit and both shares
from ``constraints/insertion_split.txt``. The derate share of the skew is
what the late and early derates leave on the branches that two sinks do not
share, and it grows with the insertion.

Clock skew budget
~~~~~~~~~~~~~~~~~

The skew of a pair of sinks splits into a derate term and a raw spread. The
raw spread is the nominal delay of the late sink's unshared branch less that
of the early sink's, and the derate term is the rest. The figures below are
measured on the trees of release 1.0 with sign-off's parasitics, as the run
record Clock skew split of release 1.0 gives them.

Two sinks in different engines share no branch below the top, so each
carries at least its engine's whole insertion below the ``clk`` pin on its
own. At SS that insertion is at least 213.6 ps nominal in the timer's late
delay calculation and 201.4 ps in its early one, which sets a derate floor of
36.4 ps for any such pair. The tap from the pin where the engines part to
their ``clk`` pins adds its own derate, 4.9 ps with the shortest tap of
release 1.0. The raw spread also holds the gap between the timer's late and
early delay calculations, which differ even without derate. An engine's
branch carries 8.3 to 14.5 ps of that gap at SS, and the engine's latest late
against its earliest early sink takes 31.3 ps of raw spread. What is left
for the taps and the top's own sinks follows.

================================================  =========  =========
Figure                                            SS         FF
================================================  =========  =========
Derate floor, engine insertion alone              36.4 ps    13.4 ps
Derate floor with the shortest tap of 1.0         41.3 ps    15.5 ps
Raw spread left under 100 ps with that tap        58.7 ps    84.5 ps
Raw spread of one engine's own tree               31.3 ps    28.9 ps
Raw spread left for the taps and the top's sinks  27.4 ps    55.6 ps
================================================  =========  =========

The floor with the tap already exceeds the 40 ps of derate that the table
above allows, so the raw spread of the top has to give the difference.

Every group of sinks must land in one arrival window, taken below the pin
where all the core clock's sinks part. You meet the limit for every pair
when each sink's late arrival below that pin is no later than the engines'
latest, and its early arrival no earlier than that less 100 ps. A group may
land later than the engines only as far as the engines' earliest early
arrival plus 100 ps, and then every other group must move with it.

============================================  =========  =========
Arrival below the parting pin, release 1.0    SS         FF
============================================  =========  =========
Window close, the engines' latest late        301.5 ps   197.5 ps
Window open, 100 ps before the close          201.5 ps   97.5 ps
Earliest early arrival of the engines         216.7 ps   143.5 ps
Latest close with every group moved later     316.7 ps   243.5 ps
============================================  =========  =========

In release 1.0 the top's flops on ``u_engine1``'s clock buffer end 9.4 ps
after the window at SS, and the main tree's south, east and west bands open
up to 3.3 ps before it. Together these make the flat skew of 112.7 ps. The
window holds the engines' taps as built, so a new trunk that lengthens or
shortens the taps moves it by the same amount.

Clock distribution
~~~~~~~~~~~~~~~~~~

The skew budget leaves the top no room for a tree that the builder roots at
the ``clk`` port, so the top's clock is laid out by hand down to each band
and built by the tree builder only below it. A trunk of held buffers runs
from the ``clk`` port along the horizontal channel to a hub at the crossing
of the channels, where every pair of sinks parts. The hub drives the four
engines' ``clk`` pins, 22 um away, and one path to a tap at the middle of
each band of the top's sinks: west, east, south and north of the array and
the four arms of the channels. A clock gate whose registers lie in several
bands is copied once a band, so that no gated branch crosses a channel.
Delay cells ahead of each tap bring the band's late window to the engines'
window less 10 ps, which the flow measures once the leaves are built.

The derate then falls only below the hub, and the raw spread is what the
bands' leaves and the routing add. The run record Clock distributions of the
top gives the designs that were tried and their figures.

Power grid
----------

The engine's supply pins are its M6 straps, 0.288 um wide, with one VDD and
one VSS strap every 5.4 um (23 of each). Below them it has M5 straps and M1
and M2 rails. The top has M5 and M6 straps over its own rows, M7 straps of
0.544 um every 10.8 um, and M8 and M9 straps of 1.6 um every 5.4 and 10.8 um
for each net. Its M9 straps are the block's supply pins, and sign-off feeds
the block over them. Over an engine the M7 straps are set out from the
engine's own outline, with one VDD and VSS pair astride its centre line.
Each strap drops onto every M6 pin of its net with a via of 4 x 7 cuts.

Sign-off takes a hardened engine as one node, tied to the centre of each of
its pin shapes, and draws the engine's whole current there. The top's check
thus reads the drop from the M9 pins to the middle of the engine's M6 pins.
The pair on the centre line feeds that point directly. The engine's own
check covers the drop from its M6 pins to its cells, within the shares of
the budget table above.

The current of each load follows from its power at 0.7 V, as the top's last
whole sign-off run gave it.

=====================  ======================  ==========  ====================
Load                   Power                   Current     Drawn at
=====================  ======================  ==========  ====================
Engine, each of four   62.07 mW, its own run   88.7 mA     23 pin centres a
                                                           net, 3.9 mA each
SRAMs, all five        10.5 mW by budget,      35 mA       their M4 pins
                       24.6 mW with the
                       Liberty power
Top's own cells        5.8 mW                  8 mA        M1 rails
Block                  278.7 mW                398 mA      M9 pins
=====================  ======================  ==========  ====================

The engines need the most care, because each draws 88.7 mA at its centre
line. About 3.5 mA of a pin's 3.9 mA comes down the centre pair, and the
rest arrives along the pin from the straps 10.8 um away. Each pin lies at
most 0.8 um beyond the edge of an M8 strap of its net and at most 5.4 um
from an M9 strap. With the kit's resistances (0.38 ohm a square on M6, 0.401
on M7 to M9, 8.2 ohm a cut on V6 and V7, 6.3 on V8) one pin's path drops as
follows.

=====  ==============================  ==========  ========  ==========
Layer  Element                         Resistance  Current   Drop
=====  ==============================  ==========  ========  ==========
M6     pin, 0.31 um to the via         0.41 ohm    joined    0
V6     4 x 7 cuts                      0.29 ohm    3.5 mA    1.0 mV
M7     up to 0.8 um of strap           0.59 ohm    3.5 mA    2.1 mV
V7     21 x 7 cuts                     0.06 ohm    3.5 mA    0.2 mV
M8     up to 5.4 um of strap           1.35 ohm    1.8 mA    up to 2.4 mV
V8     14 x 14 cuts                    0.03 ohm    3.5 mA    0.1 mV
Total                                                        up to 5.8 mV
=====  ==============================  ==========  ========  ==========

Sign-off joins the pin's centre to the via 0.31 um away, so the pin itself
adds nothing. The expected drop is thus at most 0.83% of 0.7 V against the
top's share of 1.2%. On the routed top (run ir-1 in the table of runs) the
static solver read 4.4 mV at u_engine0, 0.63% of the supply. Traced on the
same grid, 1.0 mV of it falls in V6, 1.9 mV in M7, 0.3 mV in V7, 1.1 mV in
M8 and 0.1 mV in V8. The worst point there, 4.9 mV or 0.70%, is a row of the
top's own cells in the vertical channel. With the earlier grid the same
trace gave 19.0 mV in the engine's M6 pins alone, because the nearest M7
straps stood 5.3 um from the pins' centres.

Wide-bank derivative
--------------------

The derivative serves a chip whose memory set offers a 256-word by 256-bit
SRAM, ``fakeram7_256x256`` (33.25 x 84.0 um, no write mask, the timing model
of the 256x128). A bank word of the engine is 256 bits, so each APP bank is
one macro instead of two 256x128 side by side. Function, ports, clocks,
modes, the long-life set-up, the 909 ps grade and every target stay those of
the base. The base stays as released, and the derivative is built, signed
off and released beside it.

============================  =====================  =====================
Figure                        Base                   Derivative
============================  =====================  =====================
APP macros per engine         4 of 256x128           2 of 256x256
Macros per engine             9                      7
Macros in the block           41                     33
Bank macro data pins          256 on 75.8 um,        512 on 76.4 um,
                              3.5 a micron           6.9 a micron
============================  =====================  =====================

The derivative differs from the base only in its bank memory. Its file set
takes ``rtl/wide/fec_engine_app.v``, the base's APP memory with the bank
block replaced, and the 256x256 wrapper ``rtl/wide/fec_sram_256x256.v``,
which clocks the macro through a gate opened by its enable as the base's
wrappers do. ``make wide-check`` fails when the derivative's design files
stop following the base's or when its APP memory differs from the base's
outside the bank block. You build it with ``make VARIANT=wide``, in
``build/wide``, from the constraints ``constraints/*-wide.*`` and the
settings ``flow/fec_engine-wide.tcl`` and ``flow/canberra_fec-wide.tcl``,
which the flow reads after each level's own. Sign-off judges it by the same
configurations, under the names ``fec_engine-wide`` and
``canberra_fec-wide``, and by the same locked limits, but for the engine's:
``fec_engine-wide``'s include the base engine's and add the 256x256's power
rating.

Engine floorplan
~~~~~~~~~~~~~~~~

Each bank now delivers and takes a whole word on one 74 um pin edge, at
twice the base's pin density. The data flow sets the columns. Both banks
feed the 32 lanes, the rotator and the APP update, which write both banks
from one shared write word, so the two banks face one lane column from
either side: bank 0 mirrored with its pins east, bank 1 as drawn with its
pins west. The minima SRAM and the message signs keep the control column
east of bank 1, as in the base. The three FIFO register files stack at the
west edge, with their pins facing a column narrower than the base's, just
wide enough to keep two pairs of the core grid's M5 straps clear of the
FIFO's own grid.

In front of a bank's pin edge the horizontal tracks are these, per micron
of edge.

==========  ==========  ==================================================
Layer       Tracks      Use in front of the 256x256
==========  ==========  ==================================================
M2          25.9        cell pins and rails of the rows beside the halo
M4          20.8        6.9 taken by the pins' own wires, 13.9 free
M6          15.6        about 13.4 beside the supply straps (one pair of
                        0.288 um straps every 5.4 um)
==========  ==========  ==================================================

A pin's wire leaves on its own M4 track, one in three, and turns onto M3
(27.8 tracks a micron) or M5 (20.8, less the 0.12 um strap pairs every
5.4 um) within the column. The lane column takes 2 x 512 data nets and the
two banks' address, enable and clock on 76 um of height from both sides. At
42.6 um wide it holds about 1,180 M3 and 820 M5 tracks across, against 1,024
nets that must spread vertically from the edges. Every macro keeps a halo
of four rows (1.08 um), and the rows stop five rows (1.35 um) short of each
macro's foot and head, since with the rows cut at the halo a rail on its
edge under bank 0 and the FIFO had no via up. A soft hold-buffer strip of
1.15 um stands in front of each bank's pin edge.

====================  =========  =========  ======================================
Column (west to       Weight     Width      Content
east)
====================  =========  =========  ======================================
FIFO logic            0.6        7.3 um     the FIFO pins' cells
FIFO register files   macro      8.4 um     three 64x64, pins west
Bank 0                macro      33.3 um    256x256, pins east
Lanes                 3.5        42.6 um    lanes, rotator, APP update, banks'
                                            capture and write registers
Bank 1                macro      33.3 um    256x256, pins west
Minima                macro      33.3 um    64x256, pins east
Control               1.45       17.6 um    schedule, minima and sign logic
Message signs         macro      16.7 um    256x128, pins west
====================  =========  =========  ======================================

The weights differ from the base's 1.0, 1.5 and 1.5, and 1.2. A first
placement at the base's weights left the FIFO column with 38 um2 of cells
in 1,080 um2, while the lane logic spilled into the strips under bank 1 and
the control logic under the minima SRAM, where global routing was short of
tracks at the macros' corners. At 5.7 um the FIFO column kept one strap
pair, and the FIFO's write clock root, 3.5 um along the rails from it,
dropped 0.98% against the engine's 0.8%. The lane column's width also
puts the core grid's last M5 strap pair before bank 1 clear of the bank's
own grid: 1.1 um narrower, the column's east edge was fed from 4.8 um away,
and a clock root buffer there dropped 0.98% on VSS. The outline follows from 54% utilization at
1.6:1, 201.0 x 127.2 um against the base's 201.3 x 127.4 um, under the
26,000 um2 goal. The pins keep the base's sides and places, facing the top's
channels.

The engine has seven macro clock pins instead of nine. The flow reads the
engine's clock window from its own timing report, and the top's hub taps
follow from that window, so no figure of the base's window is set in the
derivative's scripts. Its insertion split (``constraints/insertion_split-wide.txt``)
is derived from the derivative's measured trees as given in the release
record.

Spare groups keep the base's mix and count. Two stand in the control
column, four in the lane column, one below and one above the minima SRAM,
and six along each strip, whose west ends stand in for the FIFO column, too
narrow for a group beside the FIFO's hold strip. The points are set by hand
from the derivative's columns, since they must avoid the macros, their
halos and the hold strips. ``make spare-reach`` judges them.

Top floorplan
~~~~~~~~~~~~~

The top keeps the base's plan with the derivative's engine. The scripts
derive from the engine's outline the engines' places in the array, the
channel positions, the bands around the array and the outline at 52%
utilization and 1.6:1, and the hub's taps from the engine's clock window.
These are set by hand: the channel width of 10.8 um (the 12 um limit less a
margin for the trunk and the monitor loop), the bands' shares of the space
around the array (0.55 west and south), the pin places, the spare points and
the M8 strap offset. The derivative's engine is 0.32 um narrower and 0.27 um
lower than the base's, so the engines and channels move by less than 0.5 um
against these settings, and the hand-set figures are kept but two spare
points. The east band's group beside the reorder SRAM, which stands 0.9 um
further west, found no place and stands east of the SRAM, 10 um north of
its middle, where the reorder's write data registers gather. The base's
group for the restart sequencer in the south band is left out, since the
derivative's sequencer sits beside the register block. The scripts also
derive the reset synchronizer's place, in both designs. Its three registers
stay in a region 20 um wide and 10 um deep at the south mouth of the
vertical channel, one halo below the south engines and centred between
them, since the port enable gates ``llr_ready`` on the west edge and
``dec_valid`` on the east edge. ``make check-floorplan-canberra_fec``,
``make spare-reach``, ``make reset-sync-report`` and sign-off's grid and IR
checks judge the result.


Verification
------------

A bit-exact Python reference model (model/) holds the code, the encoder, an
AWGN channel with 4-bit quantization, the window decoder, the monitor and
the reorder. Its code script searches and checks the shifts, and runs the
bank schedule of a whole shift for the chosen lag. It writes vector files to
tests/cases/, which the self-checking testbench reads. The testbench is
written from this specification and the interface description, runs in
Verilator and in the four-state simulator, and prints ``FIGURE
throughput_mbps`` and ``FIGURE position_cycles`` from a sustained workload
that also gives the activity for power.
