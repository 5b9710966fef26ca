canberra-fec interface
======================

This is what is seen at the ports and registers of ``canberra_fec``. The
decoding itself is defined in the design specification.

Ports
-----

==============  ====  =====  ======================================================
Port            Dir   Width  Function
==============  ====  =====  ======================================================
clk             in    1      core clock, 1.1 GHz (909 ps)
rst_n           in    1      core reset, active low, asynchronous input
pclk            in    1      APB clock, 100 MHz, asynchronous to clk
presetn         in    1      APB reset, active low, asynchronous input
llr_data        in    128    32 LLRs, LLR k in bits 4k + 3 to 4k
llr_valid       in    1      llr_data holds a word
llr_ready       out   1      the word is taken in this cycle
dec_data        out   32     decoded information bits
dec_valid       out   1      dec_data holds a word
dec_ready       in    1      the word is taken in this cycle
apb_psel        in    1      APB select
apb_penable     in    1      APB enable (access phase)
apb_pwrite      in    1      APB write
apb_paddr       in    12     APB byte address
apb_pwdata      in    32     APB write data
apb_prdata      out   32     APB read data, valid with apb_pready
apb_pready      out   1      APB transfer complete
apb_pslverr     out   1      APB error, valid with apb_pready
scan_en         in    1      scan shift enable
test_mode       in    1      test mode, bypasses the first reset synchronizer stage
scan_in         in    36     scan inputs, engine k 8k to 8k+7, core 32-34, APB 35
scan_out        out   36     scan outputs, bit for bit with scan_in
==============  ====  =====  ======================================================

``llr_``, ``dec_`` and ``apb_`` are timed against their own clock (``clk``
for the first two, ``pclk`` for APB). ``scan_en`` and ``test_mode`` are 0 in
functional operation.

From release 1.4 the block is closed with ``clk`` at 909 ps, the 1.1 GHz
grade, under the long-life set-up. It serves any period from 909 ps to
1.0 ns, the specification's 1.0 GHz rating included. The port budgets stay
as stated in time, not as shares of the period: ``llr_`` inputs arrive
400 ps and ``dec_`` outputs are taken 450 ps after the clock.

LLR input
---------

A transfer takes place in every cycle of ``clk`` in which ``llr_valid`` and
``llr_ready`` are both high. ``llr_data`` and ``llr_valid`` must not depend on
``llr_ready`` in the same cycle, and a word that is offered may be withdrawn.

The words form frames of 192. Frame f holds position f of chains 0 to 3,
each as 48 words (word 2j: code bits 64j to 64j + 31 of the position, word
2j + 1: code bits 64j + 32 to 64j + 63). LLR k of a word belongs to the
word's code bit k. An LLR is a 4-bit two's complement value, positive for
bit 0. Frame 0 is the first frame after reset or after a restart completes.

``llr_ready`` is low while the core domain is in reset (from the edge at
which the synchronized reset asserts) and during a restart, once the frame
being received is complete.
It is also low when both input buffers are full, which happens when the
engines are held up by the output.

Decoded output
--------------

A transfer takes place in every cycle in which ``dec_valid`` and
``dec_ready`` are both high. Once ``dec_valid`` is high it stays high, with
``dec_data`` unchanged, until the word is taken, except in a core reset.

For each input frame f >= 0 the output carries one output frame of 168
words: chain 0's 42 words, then those of chains 1, 2 and 3. The 42 words of
a chain are information columns 0 to 20 of position f, each as two words
(bits 31 to 0 hold code bits 64j to 64j + 31, bits 63 to 32 the rest, as
bits 31 to 0 of the second word). Bit b of a word is 1 when the decoded bit
is 1.

Output frame f is sent after input frame f + 4 has been accepted and
decoding has moved on far enough. The chain is not terminated, so the last
four frames of a chain are not output until more frames follow.

``dec_valid`` is low while the core domain is in reset, from the edge at
which the synchronized reset asserts. An offered word is then dropped.

APB
---

The slave is APB3 with ``apb_pready`` and ``apb_pslverr``. Addresses are
byte addresses, and bits 1 and 0 are ignored. Every access that reaches
the core takes at least four cycles of ``pclk`` in the access phase,
because it crosses into the core domain and back. An access made while the
APB side sees the core in reset completes with an error in its first
access cycle.

An access completes with ``apb_pslverr`` high, and has no effect, in these
cases:

* the address is not in the register map,
* the core domain is in reset, or was in reset at any point during the
  access, as seen through the synchronizer into ``pclk``. A core reset that
  starts within about three cycles of ``pclk`` before the access completes
  may be missed, and the access then completes without an error although
  it took effect just before the reset.

An access set up while ``presetn`` still holds the APB side in reset, up to
the third ``pclk`` edge after ``presetn`` rises, counts as set up at that
edge.

An access completes normally when its setup phase begins 6 or more cycles of
``pclk`` after ``rst_n`` rose, the core clock running. One that begins
earlier may complete with an error.

Register map
~~~~~~~~~~~~

Registers marked shadow are written into the shadow set and reach the
decoder only through COMMIT (section Configuration of the specification).
Reads of a shadow register return the shadow value.

=========  =============  ======  ============  ===============================
Offset     Name           Access  Reset         Content
=========  =============  ======  ============  ===============================
0x000      ID             RO      0xCBFEC001    block identifier
0x004      CTRL           RW      0x00000001    bit 0 MON_EN (shadow)
0x008      COMMIT         WO      --            bit 0: 1 requests a commit
0x00C      RESTART        WO      --            bit 0: 1 requests a restart
0x010      STATUS         RO/W1C  0x00000009    see below
0x014      SHIFT_COUNT    RO      0             shifts started in this chain
0x018      APPLIED_SHIFT  RO      0             shift n of the last commit
0x01C      NORM_NOW       RO      0             parameters of the last shift
0x020      FIXED_NORM     RW      0x00000061    bits 1 to 0 offset, 7 to 4
                                                scale (shadow)
0x028      ALARM          RO/W1C  0             bit 0 SD, signal degrade (from
                                                release 1.3, see below)
0x040+4i   THRESH[i]      RW      see below     bits 11 to 0 threshold
                                                (shadow), i = 0 to 7
0x060+4i   NORM_TABLE[i]  RW      see below     bits 1 to 0 offset, 7 to 4
                                                scale (shadow), i = 0 to 7
0x400+4w   HIST_UNSAT[w]  RO      0             histogram word w = 0 to 255
0x800+4w   HIST_CORR[w]   RO      0             histogram word w = 0 to 255
=========  =============  ======  ============  ===============================

Unused bits read 0 and are ignored on write. Writes to RO registers and
reads of WO registers complete normally, with no effect and read data 0.

STATUS bits:

====  =================  ======  ==============================================
Bit   Name               Access  Meaning
====  =================  ======  ==============================================
0     CORE_RESET         W1C     set by every core reset, cleared by writing 1
1     COMMIT_PENDING     RO      a commit waits for the next shift boundary
2     RESTART_PENDING    RO      a restart is in progress
3     HIST_CLEARING      RO      the histograms are being cleared
====  =================  ======  ==============================================

STATUS reads 0x00000009 right after a core reset, and HIST_CLEARING falls
about 256 cycles of ``clk`` after the reset ends.

NORM_NOW holds the offset (bits 1 to 0), scale (bits 7 to 4, after the
clamp to 4 to 8) and selected entry (bits 10 to 8, 0 when the monitor is
disabled) in force for the last shift that started.

ALARM was added after release, in release 1.3, so that carrier equipment
can raise a signal-degrade alarm when the line's error rate nears the
decoder's limit. Its bit 0, SD, sets when a shift starts with table entry 7
selected, that is when NORM_NOW bits 10 to 8 take the value 7 for that
shift. It never sets with the monitor disabled, since the entry then reads
0. SD holds until software writes 1 to bit 0 of ALARM, or until a core
reset. A shift at entry 7 and a write of 1 in the same cycle of ``clk``
leave SD set, so that no degraded shift goes unreported. Bits 31 to 1 read
0. Reads and writes of ALARM complete without an error. The change adds no
port and changes no other register, and decoding is unchanged. Releases up
to 1.2.1 answer an access to 0x028 with an error, as an address outside the
map.

THRESH[7] is stored and read back, but it does not change the selection,
because entry 7 is taken whenever no earlier entry matches.

=====  ==============  ===============
i      THRESH[i]       NORM_TABLE[i]
=====  ==============  ===============
0      32              0x80 (o 0, k 8)
1      64              0x70 (o 0, k 7)
2      128             0x71 (o 1, k 7)
3      256             0x61 (o 1, k 6)
4      512             0x62 (o 2, k 6)
5      1024            0x52 (o 2, k 5)
6      2048            0x53 (o 3, k 5)
7      4095            0x43 (o 3, k 4)
=====  ==============  ===============

Requests that meet
------------------

Configuration write against a shift boundary
  The write changes the shadow set only. A commit requested before the
  boundary of shift n (by a COMMIT write whose core-side update is earlier
  than that boundary) is applied at that boundary, and APPLIED_SHIFT reads
  n. One that arrives in the boundary cycle or later is applied at the next
  boundary. Software finds the shift from APPLIED_SHIFT once COMMIT_PENDING
  has fallen.

Histogram read against a monitor update
  The monitor has priority at the SRAM, and the read waits. The read returns
  the word either before or after the update of the shift in progress; the
  order is free. A read taken while no shift ends returns the exact count.

Histogram read during clearing
  The read waits until clearing is complete and then returns 0.

Restart against traffic
  See section Restart of the specification. RESTART_PENDING is high from the
  write until ``llr_ready`` may rise again. To start the new chain at a known
  frame, stop ``llr_valid`` at a frame boundary before you write RESTART, and
  offer the new chain once RESTART_PENDING reads 0.

Resets
------

============================  ===============================================
Case                          Outcome
============================  ===============================================
rst_n alone                   The core domain returns to the chain start.
                              llr_ready and dec_valid are low from the edge
                              at which the synchronized reset asserts.
                              Configuration takes its reset values, the
                              histograms are cleared after the reset ends,
                              STATUS.CORE_RESET is set. APB accesses during
                              the reset complete with apb_pslverr.
presetn alone                 APB outputs: apb_pready low during the reset.
                              The core keeps decoding with its configuration.
                              An access cut by the reset may or may not have
                              reached the core (a write may be applied).
rst_n and presetn together    Both of the above.
Access right after rst_n      See section APB; llr_ready rises within 8
                              cycles of clk after rst_n rises.
Access right after presetn    The first access after presetn rises completes
                              normally, provided rst_n is high.
============================  ===============================================

Minimum reset lengths are given in the specification (section Clocks,
resets and test).

Engine input rate
-----------------

The ports of ``fec_engine`` are given in the design specification (section
Engine ports). This rule adds to them. From a reset or a restart until the
first ``cfg_start`` of the chain no shift runs, and the engine takes the 48
words of position 0 at two thirds of the bus rate or faster. Of the cycles in
which one of these words is offered on ``in_data``, ``in_ready`` is low in
at most 24. Words offered in every cycle are therefore all taken within 72
cycles.
