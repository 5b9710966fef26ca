canberra-fec verification
=========================

The block is verified at the ports of ``canberra_fec`` by a self-checking
testbench, ``canberra_fec_tb``, and from release 1.3 by its main bench
``canberra_fec_main_tb``, which repeats every run and check of it and adds
the tests of the ALARM register. The bench reads the vector cases that the reference
model writes, offers their LLR words on ``llr_``, takes the decoded words on
``dec_`` and compares each with the model, and drives the APB registers on
``pclk``. Two more benches drive one ``fec_engine`` at its own ports from
the engine cases of the model. ``fec_engine_tb`` is the port-level engine
bench, and ``fec_engine_main_tb`` is the engine's main bench in sign-off. The
main bench makes the same checks and adds a run at the rate that an engine
sees in the top, which gives the engine's power. The sign-off configuration
of ``fec_engine`` runs the main bench on the RTL and both netlists, and the
port-level bench as an extra bench for coverage and mutants. The top bench
tests the engines in the top's own sign-off.

Two smaller scripts check the netlists. The scan shift simulation pushes a
pattern through every chain of the placed netlist, and the four-state reset
check starts the synthesized netlist from unknown values and checks that
reset clears the control outputs.

Running
-------

All targets run from the repository root. The bench runs in Verilator and in
the four-state simulator, and the netlist scripts run in the four-state
simulator.

==================================  ================================================
Target                              What it does
==================================  ================================================
``make bench``                      the twelve runs in Verilator
``make bench-inject``               each injected fault of the next section, which
                                    must fail its run with the expected message
``make bench-4state``               the twelve runs in four states
``make bench-4state-inject``        the two faults that only four states can show
``make top-main-bench``             the twelve runs of the top's main bench in
                                    Verilator, with the alarm rule bound in
``make top-main-bench-inject``      each injected fault of the top bench and of the
                                    alarm tests on the main bench, which must fail
                                    its run with the expected message
``make top-main-bench-netlist``     the main bench on a netlist (``NETLIST=``) in
                                    the four-state simulator
``make engine-bench``               the eleven engine bench runs in Verilator
``make engine-bench-inject``        each injected fault of the engine bench, which
                                    must fail its run with the expected message
``make engine-main-bench``          the twelve runs of the engine's main bench in
                                    Verilator
``make engine-main-bench-inject``   each injected fault of the engine's main bench,
                                    which must fail its run with the expected
                                    message
``make engine-mutants``             the engine bench runs on each hand-made mutant
                                    of section Survivors, each of which some run
                                    must catch
``make sram-gate-check``            the reorder SRAM with its clock gate against a
                                    copy with the gate open (section Survivors)
``make mutant-proofs``              the proofs of section Survivors
``make mutant-proofs-selftest``     a change that reaches the ports for each proof
                                    harness, which the proof must refute
``make scan-sim-fec_engine``        scan shift simulation of the placed engine
``make scan-sim-canberra_fec``      scan shift simulation of the placed top, with
                                    the placed engine netlist in each engine
``make xcheck-fec_engine``          four-state reset check of the synthesized
                                    engine
``make xcheck-canberra_fec``        four-state reset check of the synthesized top,
                                    with the synthesized engine netlist
``make alarm-race-check``           the alarm's same-cycle set and clear at the
                                    grade's period, in a bench of its own
``make restart-word-check``         a restart while the engines offer decision
                                    words, with the output ready, at a frame
                                    boundary and stalled
``make apb-cut-check``              ``presetn`` across a histogram read that waits
                                    for the clearing, then an access at once
``make norm-loop-check``            the top's main bench with the normalization
                                    loop's length checked in every shift
``make grade-misses``               the listed misses of the 1.1 GHz grade, each of
                                    which must still fail as listed
``make period-check``               the design files state the grade's period
==================================  ================================================

Every bench run takes its ``clk`` period from ``constraints/grade.tcl``,
909 ps from release 1.4, as sign-off does from the design files.

``scan-sim-selftest-LEVEL`` and ``xcheck-selftest-LEVEL`` run the two scripts
on a damaged copy of the netlist and pass only when the damage is found.

Bench runs
----------

Every run releases both resets after 32 cycles of ``clk`` and 8 of ``pclk``,
reads ID, checks and clears STATUS.CORE_RESET, writes the configuration of its
case, reads back the shadow registers and writes COMMIT. It then checks that
APPLIED_SHIFT reads 0 once the first word is taken, compares every decoded
word with the model, and at the end of the stream reads SHIFT_COUNT,
NORM_NOW and all 512 histogram words. Port assertions run throughout. They
forbid an ``llr_`` or ``dec_`` transfer and an APB completion while the
domain is in reset, require ``dec_valid`` and ``dec_data`` to hold until the
word is taken, and require ``llr_ready``, ``dec_valid``, ``apb_pready`` and
the APB response to be known once reset has acted. A watchdog fails a run
that makes no progress for 200,000 cycles.

================  ===============================================================
Run               What it adds
================  ===============================================================
workload          input in every cycle and ``dec_ready`` held high; prints
                  ``FIGURE position_cycles`` and ``FIGURE throughput_mbps``
bursts            input in random bursts and gaps, ``dec_ready`` random
noise             LLRs at both limits and saturated Q
table             a new threshold entry at every shift, NORM_NOW read in traffic
                  in at least half of the shifts
commit            a commit in traffic, APPLIED_SHIFT within the candidate
                  shifts, and the output equal to that candidate's
backpressure      ``dec_ready`` low for long stretches
reset_core        a core reset in traffic at a random frame and phase, an access
                  during the reset that must end with ``apb_pslverr``,
                  ``llr_ready`` high within 8 cycles, reset values, a second
                  stream
reset_apb         ``presetn`` in each cycle of a transfer, twelve times, the next
                  access normal, a cut write either applied or not, the core
                  decoding on
reset_both        both resets in traffic, then a second stream
restart           RESTART after a partial frame, RESTART_PENDING until the new
                  chain starts, configuration and histograms kept
fixed             the monitor disabled, and the register map: reset values,
                  unmapped addresses, write-only and read-only registers,
                  STATUS write-one-to-clear, every bit of the read-write
                  registers, and transfers back to back
histogram         histogram words read during updates, a read whose setup phase
                  meets the start of a core reset, reads during clearing
================  ===============================================================

The back-to-back transfers start each setup phase in the cycle after the last
access completes, with ``apb_psel`` held high. They write and read back the
eight thresholds, then read an unmapped address and ID, which must complete
with and without ``apb_pslverr``. The read in the histogram run asserts
``rst_n`` within a cycle of ``clk`` of its setup phase. Its request reaches
the core only after the synchronized reset, so it must complete with
``apb_pslverr``.

The run times in Verilator are 0.4 to 1.1 s each, about 8 s for all twelve,
and 1.4 to 2.4 s each in four states.

Injected faults
---------------

Each fault is a plusarg ``+inject=NAME`` that makes one check fail once.
``make bench-inject`` and ``make bench-4state-inject`` run them all, and all
failed as intended in the runs of this revision.

==============  ============  ===================================================
Fault           Run           Check that fails
==============  ============  ===================================================
data            workload      decoded word 5
hist            noise         HIST_UNSAT[0]
norm            table         NORM_NOW in traffic
applied         workload      APPLIED_SHIFT after the start commit
regmap          fixed         ID
ready_rise      reset_core    ``llr_ready`` after ``rst_n`` rises
chain           fixed         back-to-back read of THRESH[3]
reset_race      histogram     read that meets the core reset, here begun after it
watchdog        workload      watchdog
llr_reset       workload      assertion on ``llr_`` in reset
dec_reset       workload      assertion on ``dec_`` in reset
apb_reset       workload      assertion on ``apb_pready`` in reset
dec_hold        workload      assertion that an offered word holds
unknown_ready   workload      assertion on an unknown ``llr_ready`` (four states)
unknown_prdata  workload      assertion on unknown APB read data (four states)
==============  ============  ===================================================

Engine bench
------------

The engine bench reads an engine case, offers the 48 input words of each
position on ``in_``, pulses ``norm_valid`` with the offset and scale of the
next shift, and raises ``cfg_start`` once ``mon_ready`` is high. It starts
shifts only on even cycles, so that starts are an even number of cycles
apart, and at least four cycles after the pulse that carries the shift's
parameters. It takes the decision words on ``out_`` and compares every word,
and ``mon_unsat`` and ``mon_corrected`` at every ``mon_valid``, with the
model. In cycles without an offer ``in_data`` carries random words, as
another engine's would, and between pulses ``norm_offset`` and
``norm_scale`` carry random values. Each run resets the engine for 32 cycles
first and keeps checking for 400 cycles after the last count.

==============================  ==================================================
Rule                            Check
==============================  ==================================================
Decision words                  every word equals the model's, none comes after
                                the last, and none before the shift that retires
                                it has started
Counts                          one ``mon_valid`` for each started shift, with
                                both counts equal to the model's and all 21 words
                                of the retired position taken before it
Held word                       ``out_valid`` and ``out_data`` hold from a cycle
                                with ``out_ready`` low until the word is taken,
                                across ``cfg_restart`` too
``in_ready``                    low from the last word of the next position until
                                the start of that position's shift
Load rate                       before the first start of a chain, ``in_ready``
                                low in at most 24 of the cycles that offer a
                                word of position 0
``mon_ready``                   high only after a ``norm_valid`` pulse since the
                                last start, with the next position complete and
                                the counts of the current shift given, from the
                                fourth cycle after a start or a restart
Reset                           ``in_ready``, ``out_valid``, ``mon_valid`` and
                                ``mon_ready`` low from the third cycle of
                                ``rst_n`` low
Restart                         from the fifth cycle after ``cfg_restart``, no
                                old-chain word offered except one already held,
                                and no old-chain counts
Watchdog                        a word taken, a decision word, a count or a start
                                at least every 20,000 cycles, and at most 200,000
                                cycles in all
==============================  ==================================================

================================  ==================================================
Run                               What it adds
================================  ==================================================
engine_workload, seed 1           input offered in every cycle, ``out_ready`` high,
                                  ``norm_valid`` 2 to 40 cycles after each start,
                                  cycles per position printed
engine_gaps, seeds 2 and 8        input in bursts of 1 to 60 cycles and gaps of 0
                                  to 90, with a quarter of the burst cycles left
                                  out so that offers are withdrawn, ``out_ready``
                                  random, starts delayed by up to 40 cycles
engine_scale, seed 3              scale fields 0 to 15 at 5.0 dB, ``norm_valid``
                                  2 to 700 cycles into each shift
engine_norm, seeds 4 and 10       ``norm_valid`` only once the counts of the shift
                                  are given and the next position is in, 1 to 150
                                  cycles later
engine_backpressure, seed 5       ``out_ready`` low for 300 to 2,500 cycles at a
                                  time
engine_restart, seeds 6 and 9     ``cfg_restart`` 10 to 560 cycles into shift 6 of
                                  chain 0, then chain 1 from its start
engine_reset, seed 7              ``rst_n`` low for 4 to 12 cycles in shift 6 of
                                  chain 0, then chain 1 from its start
engine_clamp, seed 11             a chain of 160 positions at scale fields 12 to
                                  15, in which a saturated R2 decides an output in
                                  every lane, ``out_ready`` random
================================  ==================================================

The gaps, backpressure, restart and reset runs pick one of three times for each
``norm_valid``, early, at any time in the shift or late, and in three of four
shifts put a pulse with random values before it. The engine must use the
last pulse before the start.

The engine ports leave some behaviour open, and the bench assumes the
following. A scale field outside 4 to 8 is decoded with the layer update
formula as it stands, without the top's clamp. A word offered on ``out_``
when ``cfg_restart`` comes stays offered until it is taken, and no other
old-chain word follows, as for ``dec_`` at the top. A reset of 4 to 12 cycles
returns the engine to the chain start. ``norm_valid`` may come at any time
after a start.

In ``make engine-bench`` on this revision all eleven runs passed, in 0.1 s
each and 0.5 s for engine_clamp. engine_workload took 546.3 cycles per
position over its 16 shifts, of which shifts 0 to 2 are short. Position 0
was taken with 6 to 15 refused offers in the runs. The first ten runs also
passed in the four-state simulator, at 0.2 to 0.6 s each, started by hand
with the engine's file list on the revision before the load rate rule and
engine_clamp. No make target runs them in four states yet.

Each fault below is a plusarg ``+inject=NAME`` that feeds one check a bad
value. ``make engine-bench-inject`` runs them all, and every one failed its
run with the expected message on this revision.

================  ===================  =============================================
Fault             Run                  Check that fails
================  ===================  =============================================
data              engine_workload      decision word 5
unsat             engine_workload      ``mon_unsat`` of shift 2
corrected         engine_workload      ``mon_corrected`` of shift 5
hold              engine_workload      held word, taken word 30 seen as not taken
in_ready_full     engine_workload      ``in_ready`` with position 2 complete
refusal           engine_workload      load rate, every second take of position 0
                                       seen as refused
ready_norm        engine_norm          ``mon_ready`` without ``norm_valid``
ready_loaded      engine_gaps          ``mon_ready`` before the position is complete
ready_counts      engine_workload      ``mon_ready`` before the counts of the shift
counts_words      engine_workload      counts of shift 5 before its last word
mon_valid_extra   engine_workload      ``mon_valid`` with no shift waiting
reset_outputs     engine_workload      ``in_ready`` in reset
restart_quiet     engine_restart       old-chain word after the restart
extra_word        engine_workload      a word after the last expected one
early_word        engine_workload      word 21 before shift 5 starts
watchdog          engine_workload      watchdog, ``out_ready`` held low
cycle_cap         engine_workload      cycle cap, lowered to 2,000
meta              engine_workload      shift count in meta.hex against the words
short_files       engine_workload      a vector file one line short
files             engine_workload      a case folder that does not exist
second_chain      engine_workload      run and case disagree on a second chain
none              engine_unknown       an unknown test name
================  ===================  =============================================

Engine main bench
-----------------

``fec_engine_main_tb`` is the engine's main bench in sign-off, which runs it
on the RTL and on the synthesized and final netlists. It makes every check
of the port-level bench, with two changes.

A netlist starts from random values or all ones, and its outputs mean
nothing until the reset has reached every register. The main bench therefore
judges no output until the first reset has been low for its full 32 cycles or
has been released. The reset rule applies from the 32nd cycle of the first
reset, and from the third cycle of any later reset. The port-level bench
judges the first reset from its third cycle, which holds at RTL only.

The twelfth run offers input and grants output at the rate that one engine
sees in the top. In a Verilator run of the top bench's workload, seed 1, with
a copy of the bench that counted the transfers at the ports of ``u_engine0``
over the 44,714 cycles of the run, the engine took its 960 words one every 6
cycles, in groups of 48 that began 3 cycles after each start. Its starts came
626 cycles apart, and ``out_valid`` was high for 1,075 cycles to give 336
words. The engine decoded from cycle 777 to cycle 12,373 and was idle for the
rest of the run, while the bench read the histograms. The share run offers a
word in every sixth cycle and raises ``out_ready`` in every fourth, and
otherwise drives the ports as engine_workload does. It prints ``FIGURE
position_cycles``, the mean spacing of the starts from shift 4 to the last.

================================  ==================================================
Run                               What it adds
================================  ==================================================
the eleven runs of the            as in the port-level bench, with the same tests
port-level bench                  and seeds
engine_workload, seed 12,         a word offered in every sixth cycle and
``+offer=share``                  ``out_ready`` high in every fourth; gives the
                                  engine's power and ``bench_position_cycles``
================================  ==================================================

In ``make engine-main-bench`` on this revision all twelve runs passed, in
0.1 s each and 0.5 s for engine_clamp. The share run took 621.64 cycles per
position, against 626 between the starts of the top's run, and took 2.7
cycles of ``out_valid`` for each word, against 3.2 in the top. With input in
every cycle, engine_workload took 546.3 cycles per position. In sign-off's
netlist simulation (``signoff run signoff/fec_engine.toml --only
gatesim,power``) all twelve runs passed on the synthesized and the final
netlist, from three random starts and from all ones.

Sign-off takes the engine's power from the share run, since an engine in the
top decodes at that rate. The figures below come from the same run, and from
a copy of the configuration that names the first run as the workload.

===================================  ==========  ==========  ============
Workload                             Length      Power       Macro power
===================================  ==========  ==========  ============
engine_workload, seed 12, share      9,882 ns    63.22 mW    47.49 mW
engine_workload, seed 1, full rate   9,178 ns    65.74 mW    49.31 mW
===================================  ==========  ==========  ============

These were measured on the layout before release 1.2.1; on the release
layout the share run read 63.39 mW (run signoff-5). Both lie above the aim
of 59.0 mW per engine in the record Buffering, area
and power recovery for release 1.2. The 36.45 mW of release 1.2 came from the
top's workload run, in which the engine is idle for three quarters of the
time.

``make engine-main-bench-inject`` runs every fault of the port-level bench
on the main bench, and three more. All 25 failed their runs with the
expected message on this revision. The faults that differ are these.

=====================  ===================  ========================================
Fault                  Run                  Check that fails
=====================  ===================  ========================================
reset_outputs          engine_workload      ``in_ready`` in reset, in the 32nd
                                            cycle of the first reset
mon_valid_reset        engine_workload      ``mon_valid`` with no shift waiting, in
                                            the 32nd cycle of the first reset
figure_shifts          engine_workload,     position figure, the case seen as 5
                       ``+offer=share``     shifts long
none, with             engine_workload      an unknown offer
``+offer=shared``
=====================  ===================  ========================================

Top main bench
--------------

``canberra_fec_main_tb`` is the top's main bench in sign-off from release
1.3, and the top bench of release 1.2.1 stays an extra bench, unchanged.
The main bench is a copy of that bench with the tests of the ALARM register
(interface description, register map) added. Sign-off's design check allows
twelve runs, and the top bench has twelve, so the alarm tests are phases
that four runs take after all that the top bench does in them, chosen with
``+alarm=``. Each phase begins with a core reset. The other eight runs keep
their plusargs.

Every run reads ALARM as 0 after the first reset, checks at the end of each
stream that ALARM is 1 exactly when a shift of the stream was at entry 7 (from
the case's record of NORM_NOW), and compares all 32 bits of every read, so
bits 31 to 1 must read 0. No access to 0x028 may end with ``apb_pslverr``.
The register map test writes 0xFFFFFFFE and 0xFFFFFFFF to ALARM and checks
that 0x02C still ends with an error.

The alarm phases make their own traffic. Random signs at full magnitude
leave about half of the checks unsatisfied, which selects entries up to 6
with the reset table. A degraded line inverts one column of every position,
so that every check of a full window is unsatisfied (U = 3,072, above
THRESH[6]); the reference model gives entries 0, 3, 5, 6, 7 and 7 on from
there for it. A phase offers one frame at a time and reads NORM_NOW and
ALARM after each shift.

=======================  =========================================================
Run                      Alarm phase
=======================  =========================================================
table, ``+alarm=table``  SD from the table run holds until the core reset and is 0
                         after it; the table case frame by frame leaves SD 0 through
                         shifts 0 to 6 and sets it at shift 7, at entry 7; writes of
                         0 and 0xFFFFFFFE and a reset of ``presetn`` alone keep SD,
                         and a write of 1 clears it
noise,                   the reset table on random signs reaches entry 6 with SD 0,
``+alarm=degrade``       then the degraded line sets SD at its first shift at entry
                         7; SD cleared between two such shifts sets again at the next
fixed,                   MON_EN = 0 committed on the degraded line: the entry reads 0
``+alarm=disabled``      and SD stays 0 for 10 shifts; MON_EN = 1 committed sets SD
                         at the shift of the commit
bursts, ``+alarm=race``  a write of 1 made to execute in the cycle in which a shift
                         starts at entry 7 leaves SD set, and one a cycle earlier
                         clears it
=======================  =========================================================

The race phase finds the meeting cycle from the ports. It releases the last
word of a frame a chosen number of ``clk`` cycles after a ``pclk`` edge and
starts a transfer 30 ``pclk`` edges later, and it reads SHIFT_COUNT at each
offset to find the first one whose read still returns the old count. A write
of 1 at that offset must leave SD set, and one an offset earlier must clear
it. The ports cannot show which of the two parities of the shift start met
the write exactly, so ``make top-main-bench`` also binds a check into the
register block (``ALARM_RULE_CHECK``) that asserts SD is set after every
cycle with both a shift start at entry 7 and a write of 1, and counts those
cycles. In the runs of this revision it counted one such cycle, in the race
run. Sign-off builds the bench without it, since its runs also take
netlists, where the names are gone.

In ``make top-main-bench`` on this revision all twelve runs passed, in about
10 s together, with ``FIGURE throughput_mbps`` 8,610.1 and
``FIGURE position_cycles`` 624.38 as before. ``make top-main-bench-inject``
runs the 13 faults of the top bench and 14 alarm faults, and every one failed
its run with the expected message. On the top's final netlist of release
1.2.1, which has no ALARM register, ``make top-main-bench-netlist`` passed
the twelve runs of the top bench and failed the four alarm runs ("read of
ALARM (0x028) completed with pslverr 1"), as expected of a netlist without
the change. On the top's netlist after the metal-only change of release 1.3,
with the engine's final netlist, all sixteen runs passed in the four-state
simulator, the twelve of the top bench and the four alarm runs of the main
bench, in 1.4 s to 2.7 s each.

Sign-off's gate-level check first failed on the main bench, in every run
from its second random start: the engine's bank checks fired at the first
clock edge, because the random start had cleared their arming flag while the
engine's reset was still on its way through the top's synchronizer. The flag
now starts set (specification, section RTL freeze), and the check passed all
24 runs on the synthesized and the final netlist.

Eight mutants of the alarm logic were made by hand in a copy of the register
block, and the twelve runs caught each of them: a clear that wins over a set
(caught only by the race run), entry 6 in place of 7, a clear on any write,
a reset value of 1, SD on bit 1, 0x028 left out of the map, a set not
qualified by the shift start, and no reset (caught only by the table phase).

Coverage and mutants
--------------------

The figures come from the whole sign-off runs of release 1.3 (run
signoff-7). They count each level's main bench and its extra bench
together; the main bench alone, which is what a release counts, gave the
same figures in the release runs (``--release``). At the top the main bench
is ``canberra_fec_main_tb`` on the release RTL, with the alarm logic in the
draw.

============================  ==========================  ==========================
Figure                        fec_engine                  canberra_fec
============================  ==========================  ==========================
Lines                         99.8% (574 of 575)          99.5% (1,095 of 1,100)
Branches                      99.6% (283 of 284)          99.1% (542 of 547)
Mutants, all                  27 of 30, 1 proved          27 of 30, 1 set aside
                              equivalent
Mutants, control logic        19 of 20, 2 proved          18 of 20, 3 proved
                              equivalent                  equivalent
============================  ==========================  ==========================

The top's draw holds one mutant of the alarm logic (SD's set stuck at 0),
which the main bench catches; the draw and its survivors are otherwise
those of release 1.2.1. By bench, at the top:

===================================  ========  ========  ==============================
Top bench                            All       Control   Run
===================================  ========  ========  ==============================
locked top bench as the main bench,  27 of 30  18 of 20  run signoff-6, on the base
base RTL                                                 design
main bench with the locked bench     27 of 30  18 of 20  run signoff-7
as extra bench
main bench alone                     27 of 30  18 of 20  release 1.3, ``--release``
===================================  ========  ========  ==============================

The engine's line and branch left uncovered is the default item of the edge
ROM. Each bench alone catches the following in the engine's draw, whose 30
and 20 mutants are the same for all three. The bars are 26 of 30 and 14 of
20.

===================================  ========  ========  ==============================
Bench alone                          All       Control   Run
===================================  ========  ========  ==============================
top bench, mutants in ``u_engine0``  25 of 30  17 of 20  release 1.2, ``--release``
port-level engine bench              27 of 30  19 of 20  a copy of the configuration
                                                         with it as the main bench
engine main bench                    27 of 30  19 of 20  releases 1.2.1 and 1.3,
                                                         ``--release``
===================================  ========  ========  ==============================

The uncovered lines of the top are a core reset met in the HOLD state of
the APB side, a HOLD state that waits more than one cycle for the
acknowledge to fall, the default item of the edge ROM, the clamp to the last
HIST_CORR bin, which a corrected count of at most 1,536 never reaches, and
the test-mode arm of the reset synchronizer.

Survivors
~~~~~~~~~

In the engine's draw the main bench catches four mutants that the top
bench misses. The sign-off run names the first run that failed.

==================================  ==================  ==========================
Mutant                              Run                 Check that fails
==================================  ==================  ==========================
``fec_engine_loader.v:246``,        engine_norm,        load rate, since
``!loaded`` inverted in             seed 10             ``in_ready`` falls for a
``taken_accept``                                        cycle after each take
``fec_engine_lane.v:151``, lane     engine_clamp,       decision words
24, 15 read as 13 in the R2 clamp   seed 11
``fec_engine_monitor.v:42``, start  engine_restart,     counts of a shift
inverted for ``offset``             seed 6
``fec_engine_monitor.v:47``,        engine_norm,        ``mon_ready`` without
``norm_pending`` never cleared      seed 10             ``norm_valid``
==================================  ==================  ==========================

The survivors below remain. Three of them are proved by ``make
mutant-proofs``, which runs sby with the PDR or the induction engine on the
module that holds the change. A miter puts the original module beside a
renamed copy with the change, gives both the same inputs, starts both from
zeros, as the sign-off's proof does, and asserts that their outputs agree.
Memory macros are taken out, both copies read the same free macro output,
and the macro inputs must agree too. Clock gates use a latch model of the
cell, and the gated clocks of the lane are free inputs, which covers every
clock pattern the engine can give. Each proof took under 3 s on this
revision, and ``make mutant-proofs-selftest`` refuted a visible change with
each harness (the R2 clamp mutant itself in the lane, a read flag set on
writes in the sign memory, and a pointer that starts at 200 in the stager).

==================================  ==============================================
Mutant                              Reason, and the proof or run that shows it
==================================  ==============================================
``fec_engine_signs.v:83``, lost     ``read_done`` differs only in the first cycle
reset of ``read_done``              of a reset, and the word register is clocked
                                    in every cycle of reset anyway. Proof
                                    ``signs_read_done``, with every reset held
                                    for at least two cycles. The top holds the
                                    engine reset for at least 32.
``fec_engine_lane.v:102``, lane     The index is kept at the start of a half-pass
28, ``start_index`` not             only while every ``|Q|`` so far is 31, and
restarted                           then R1 equals R2. Proof ``lane_start_index``:
                                    every lane output agrees, and ``new_index``
                                    agrees wherever ``new_r1`` and ``new_r2``
                                    differ. The stored index only chooses between
                                    R1 and R2, so the engine ports cannot show
                                    it.
``fec_engine_schedule.v:244``,      The edge pipeline is clocked in every cycle.
``s1_valid`` stuck at 1 in          Every stage that is read is qualified by its
``line_enable``                     valid or active bit, so only power changes.
                                    This is reasoning only. No proof was run, and
                                    the schedule's data outputs do differ at its
                                    own ports while their valid bits are low.
``fec_stager.v:139``, bit 6 of      Engine 3's pointer runs from 144 to 192,
engine 3's pointer stuck at 0       where the changed compare, which also matches
in the last-word compare            255, agrees with the original. Proof
                                    ``stager_last_word`` shows this in every
                                    state reached from reset, so the two stagers
                                    step alike.
``fec_reorder.v:94``, grant         The grant pointer moves only when no engine is
pointer update inverted             eligible, so the grant order becomes a fixed
                                    priority. The output order comes from the
                                    reorder's slots and does not change. Only the
                                    cycle of each write does, which the
                                    specification leaves open: the workload ran
                                    622.92 cycles per position against 624.38.
                                    No test can catch it without a rule on the
                                    grant order.
``fec_sram_64x256.v:12``,           The minima macro of engine 3 reads in idle
engine 3, ``ce_in`` stuck at 1      cycles, and the read registers take its
                                    output only after a read that the minima
                                    memory issued. The sign-off did not apply its
                                    rule for idle RAM pins to it, and no proof
                                    was run.
``fec_engine_loader.v:251``,        ``in_ready`` is high during reset and restart.
engine 1, ``in_ready`` set in       The stager offers no word in those cycles, and
reset                               ``in_ready`` is high right after them while
                                    position 0 loads. ``make engine-mutants``
                                    made the change by hand, and all eleven
                                    engine runs failed on ``in_ready`` in reset.
``fec_engine_monitor.v:37``,        The next offset and scale follow the inputs in
engine 2, ``norm_valid``            every cycle but the pulse. The top holds
inverted for ``next_offset``        ``norm_offset`` and ``norm_scale`` from one
                                    pulse to the next. ``make engine-mutants``
                                    made the change by hand, and all eleven
                                    engine runs failed on the counts of shift 1,
                                    2 or 4.
==================================  ==============================================

The last two rows come from the top's draw, in which only the top bench
runs, since an extra bench must have the top's own top module. For the same
reason the top bench is not an extra bench of the engine. Sign-off takes no
instance for an extra bench, so its coverage and mutants would be those of
the four engines in the top. The R2 clamp
mutant cannot be caught at the top either. The monitor sends scale fields of
4 to 8 only, and the model found no stream at those scales in which the clamp
decides an output (section Engine cases of the vector description). ``make
engine-mutants`` also made the ``taken_accept`` change, which all eleven
runs caught on the load rate. Started by hand on an equivalent change, the
lane's ``start_index``, the same script reported the mutant as not caught
and exited with 1.

Release 1.2 added a clock gate in front of each SRAM, and the engine's draw
holds one more survivor: ``fec_regfile_64x64.v:24``, the enable of a
register file's write gate stuck at 1. The write port is then clocked in
cycles whose write enable is low, and the macro writes nothing in them.
Sign-off's proof cuts the macro out and its rule for idle RAM pins did not
take it. With the main bench at 27 of 30 the mutant no longer holds the
engine under the bar, and it stays listed here as a survivor. ``make
regfile-gate-check`` simulates the register file beside a copy with that
gate always open for 200,000 cycles of random reads and writes, 99,680 of
them reads, and compares their read data. It found no difference on this
revision, and its self-test, with the copy's gate closed, failed as intended.
This shows that the model in ``tb/macros`` ignores a write clock whose write
enable is low. It is a simulation of that model, not a proof, and it says
nothing of the macro's own behaviour or of the power that the open gate
costs.

The top's draw holds a survivor of the same kind, in releases 1.2.1 and 1.3
alike: ``fec_sram_256x64.v:15``, the enable of the reorder SRAM's clock gate
stuck at 1. The macro is then clocked in every cycle, while its chip enable
still follows the reorder's enable, so only power changes, and sign-off's
rule for idle RAM pins did not take it either. ``make sram-gate-check``
simulates the reorder's SRAM wrapper beside a copy with that gate always
open for 200,000 cycles of random accesses and compares their read data, as
the register file gate check does. On this revision it made 66,662 reads
with no difference, and its self-test, with the copy's gate closed, failed
as intended. It is likewise a simulation of the model in ``tb/macros``, not
a proof, and the mutant stays a survivor of sign-off's draw.

Scan shift simulation
---------------------

``scripts/scan/scan_sim.py`` reads the stitching report that the clock tree
stage writes after it links the chains along the clock leaves
(``build/LEVEL/cts/scan_chains.txt``), checks that every listed cell is a
scan flop of the routed netlist and that no scan flop is off every chain,
and writes a bench that holds ``scan_en`` high (and at the top ``test_mode``,
``rst_n`` and ``presetn``), runs ``clk`` and ``pclk`` in phase at the shift
period of 10 ns and shifts a pseudo-random pattern into every chain. The
cells come from the kit's Verilog models, with low- and super-low-threshold
names mapped onto the regular-threshold models, and the macros from
``tb/macros``. The script then finds the delay and polarity at which each
``scan_out`` repeats its ``scan_in``. A chain passes when the delay is the
length that the report gives and the pattern arrives inverted exactly when
that length is odd, since the scan flop has only QN. The top's chains 0 to
31 run through the placed engine netlist, bit 8k + j through chain j of
``u_engine`` k, and take the length of that engine chain.

====================================  ======  ======  ============
Chain                                 Clock   Stages  Polarity
====================================  ======  ======  ============
engine chains 0, 2 and 5              clk     876     not inverted
engine chains 1, 3, 4, 6 and 7        clk     877     inverted
top ``scan_in[8k + j]``, k = 0 to 3   clk     as j    as j
top ``scan_in[32]`` to ``[34]``       clk     879     inverted
top ``scan_in[35]``                   pclk    67      inverted
====================================  ======  ======  ============

Engine chain j runs from ``scan_in[j]`` to ``scan_out[j]``. Every one of
the 8 engine chains and the 36 top chains delivered the pattern
at its reported length in the runs of ``make scan-sim-fec_engine`` and
``make scan-sim-canberra_fec`` on the placed netlists of this revision, 1,077
and 1,079 shift cycles long. Each took under 2 s. The script fails on a
missing netlist or report, a report line it does not parse, a cell that is
not in the netlist, a simulator that does not start or exits with an error, a
time-out (600 s) and a bench that does not reach its end. With
``--self-test`` it ties the scan input of the middle flop of the first chain
to 0 in a copy of the netlist, and passes only when that chain alone fails.
At both levels the cut chain (engine ``scan_in[0]``, top ``scan_in[32]``)
failed and the others passed.

The floorplan check (``make check-floorplan-LEVEL``) traces each chain of the
placed DEF from its ``scan_in`` to its ``scan_out`` through buffers. It
misses a chain that forks, stops, loops, holds a flop of another clock, ends
on a first synchronizer stage or is longer than 1,000 flops, chains of one
clock that differ by more than one flop, a scan flop on no chain, and at the
top an engine chain whose port does not reach its engine pin. It also checks
that the engine's scan pins lie in the west half of its north edge and that
the top's pins for the west engines lie in the west half of the south edge
and those for the east engines in the east half. Its self-test
(``make check-floorplan-selftest``) edits copies of the engine DEF, and each
bad copy missed on the line it names: a rotated macro, a pin on the wrong
side, ``scan_out[7]`` moved to the east end, one removed SI connection (one
chain alone missed) and a flop taken out of the shortest chain (the balance
line missed).

Four-state reset check
----------------------

``scripts/xcheck/xcheck.py`` runs the synthesized netlist of a level (at the
top with the engine netlist) from unknown values, with the kit's cell models
and the timing checks off. The benches hold the data inputs at 0 and the
scan and test inputs low, run ``clk`` at 1 ns and ``pclk`` at 10 ns, and hold
the resets for the minimum lengths of the specification, 32 cycles of
``clk`` and 8 of ``pclk``. From the release on they check in every cycle,
for 400 cycles of ``clk``, that ``llr_ready``, ``dec_valid``, ``apb_pready``
and ``apb_pslverr`` (top) or ``in_ready``, ``out_valid``, ``mon_valid`` and
``mon_ready`` (engine) are known. The top bench also reads ID and STATUS once
an access may begin. The engine bench pulses ``norm_valid`` once.

Both levels passed. The outputs were unknown after the first clock edge, ID
read 0xCBFEC001 and STATUS read 0x00000009, and each run took under 2 s. With
``--self-test`` the script ties the data input of one reset flop to its
inactive value in a copy of the netlist, the engine's ``reset`` register and
the top's first core-reset synchronizer stage. Both left a control output
unknown right after the release, and the check failed as intended.

The 1.1 GHz grade
-----------------

At 909 ps the main bench's race phase no longer finds its meeting: the
transfer, 30 ``pclk`` edges after its start, reaches the core about 30
``clk`` cycles later than at 1.0 ns, where the meeting lay at offset 15, and
the phase scans offsets 9 to 30 only. The phase stops with "no offset from 9
to 30 where the read turns", and two injected faults of the race phase are
not reached. All three stand in the pending list as misses of the grade,
and ``make grade-misses`` runs them and fails if one no longer fails as
listed. The window is fixed in the locked bench. A failing run stops
sign-off's coverage and mutant checks, so the signed bursts run leaves the
phase out, and the same-cycle rule is tested by ``alarm_race_tb``, an extra
bench in sign-off and ``make alarm-race-check`` in CI.

``alarm_race_tb`` drives the top at its ports with a degraded line, so that
every shift after the warm-up lands on entry 7. Each trial holds back a
frame's last word and releases it a chosen number of cycles before the
cycle in which an APB transfer, launched from a ``pclk`` edge, reaches the
core. The lead is counted in ``clk`` cycles, so the meeting does not move
with the period, and the scan runs from offset 0 to 255 until a read of
SHIFT_COUNT returns the old count. A write of 1 at the meeting must leave SD
set and one a cycle earlier must clear it, for both parities of the shift
start. A witness bound into the register block in the make runs counts the
cycles with both a shift at entry 7 and a write of 1, and the bench fails
without one. At 0.909 ns it met at offsets 25 and 24, one such cycle seen,
in about 2 s; at 0.8, 1.0 and 1.1 ns it met as well. Its self-test builds
the bench on a copy of the register block whose clear wins, which fails.

``norm_loop_check`` is bound into the top in ``make norm-loop-check``. For
each shift it takes the cycle in which the last of the four engines'
``mon_valid`` is seen and the cycle in which ``norm_load`` has loaded in all
four engines, and fails a span over nine cycles, counting both end
registers, or a run that decodes with no span measured. All twelve runs
gave 7 cycles in every shift: engine output register, top input register,
sum, compare, select, top output register, engine input register. Its
self-test sets the limit to 6 and must fail.

Release 1.4.1
-------------

Release 1.4.1 changes no RTL, no bench and no check of function. Its
constraints count the port budgets from the mean clock arrival as a number,
and its layouts are built again. Sign-off's benches, coverage, mutants and
gate-level runs on the new netlists (run signoff-9) gave the figures of
release 1.4: the top's main bench at 624.38 cycles per position and 9,472
Mb/s, 99.5% of lines and 99.1% of branches at the top and 99.8% and 99.6% in
the engine, 27 of 30 and 18 of 20 mutants at the top and 27 of 30 and 19 of
20 in the engine, and 24 of 24 gate-level runs at each level. The pending
list is unchanged, and ``make grade-misses`` still sees its three rows fail
as listed.

Release 1.5
-----------

Release 1.5 adds the wide-bank derivative beside the base. Its RTL differs
from the base's only in the APP memory's bank block, which instantiates one
256x256 wrapper per bank (``rtl/wide``); ``make wide-check`` fails when the
derivative's APP memory differs from the base's outside that block or its
design files stop following the base's. The benches are the locked ones, run
on the derivative's file set with a behavioural model of the 256x256 written
in the form of the other macro models (``tb/wide``). On the derivative
(``make VARIANT=wide``) the twelve top runs, the eleven engine runs, the
engine's and the top's main benches with the top's injected faults, the race
bench and the normalization loop check all pass, and ``make grade-misses``
sees the race phase fail as listed; CI runs these and the function checks of
both derivative levels without the mutants. Sign-off's runs on the
derivative (run signoff-11) gave 621.64 cycles per position and 9,472 Mb/s,
99.5% of lines and 99.1% of branches at the top and 99.8% and 99.6% in the
engine, 24 of 24 gate-level runs at each level, and 27 of 30 and 19 of 20
mutants in the engine. At the top it caught 26 of 30 and 18 of 20: the
survivor that the base's draw lacks holds the 256x256 wrapper's clock-gate
enable of ``u_engine0``'s bank 1 at 1, which only clocks the macro in idle
cycles and which no bench of function observes, the same kind as the
reorder SRAM's survivor in both designs. The target of at least 27 of 30
is therefore missed by one at the derivative's top. The base's benches,
coverage and mutants are those of release 1.4.1 (run signoff-10).

Release 1.5.1
-------------

Release 1.5.1 mends the reorder's grants during a restart and the APB
crossing's acknowledge of an access cut by ``presetn`` (design review, R41
and R42), and adds a bench for each, an extra bench of the top's sign-off
run by ``make restart-word-check`` and ``make apb-cut-check`` in CI for both
designs. The locked benches and the race bench are unchanged and pass on
the mended RTL.

Two directed benches drive the top at its ports with ``pclk`` at 10 ns.
``restart_word_tb`` writes RESTART while the engines offer decision words to
the reorder. Its ready run holds ``dec_ready`` high, sends frames 0 to 5 of
the restart case's first stream and 6 words of frame 6, and writes RESTART so
that it reaches the core about 460 cycles after the last word of frame 5,
early in the retirement of position 0. It then sends the rest of the frame,
waits until RESTART_PENDING reads 0 and sends 7 frames of the second stream.
The run makes 11 trials, each after a core reset and with the input started
one cycle later against ``pclk``, so that the restart reaches the reorder
across one ``pclk`` period. The boundary run sends frames 0 to 5 alone and
writes RESTART at 46 points spread evenly so that the restart reaches the
engines 440 to 620 cycles after the last word of frame 5, one trial a point
with the input started 1 to 11 cycles after a ``pclk`` edge. The stalled run
holds ``dec_ready`` low for 8,000 cycles while the workload stream is
offered, checks that the input has stopped at a frame boundary, writes
RESTART there, and sends the same new chain with ``dec_ready`` high. Every
run requires the output to be the old-chain words taken before the write
completed, plus the word then offered, followed by the 504 words of the new
chain in order, and reports the first word that differs. In ``make
restart-word-check`` a witness bound into the top records which engines
offered a word as each restart reached the reorder and as the restart pulse
reached the engines. The ready run fails unless a trial met all four at the
reorder, and the boundary run unless a point met all four at the pulse.

``apb_cut_tb`` resets the core for 32 cycles of ``clk`` and 8 of ``pclk``,
starts a read of HIST_CORR[252] 7 ``pclk`` cycles later, which waits for the
clearing, and 2 cycles after the read's setup phase holds ``presetn`` alone
low for 8 ``pclk`` cycles. In the first cycle after ``presetn`` rises the
read run reads ID, which must complete without an error and return
0xCBFEC001, and the write run writes 0x2B to FIXED_NORM, which must complete
without an error and read back 0x23. The control run makes both accesses
with the histogram read started 40 ``pclk`` cycles after the core reset, when
the clearing is over.

The self-tests of both benches build them on a copy of the RTL whose reorder
holds its grants during a restart and stores every granted word, or whose
APB block acknowledges an access on its completion alone, and require the
ready, boundary, stalled, read and write runs to fail with their messages.
At 0.909 ns the ready run took about 3 s, the boundary run about 14 s and
every other run under 1 s. The witness saw all four engines offering in 5 of
the 11 ready trials, 458 to 467 cycles after frame 5, and at the pulse in 7
of the 46 boundary points, which reached the engines 442 to 620 cycles after
frame 5. Without the reorder's mend, 35 of the 46 boundary points fail.

What is not checked
-------------------

* The engine bench checks the rate at which the engine takes input words
  only for position 0 before the first start. The specification sets no rate
  while shifts run.
* The schedule's ``line_enable`` survivor and the idle reads of the minima
  macro are left equivalent by reasoning, without a proof.
* The engine bench runs in the four-state simulator only by hand. No make
  target or sign-off entry runs it there.
* The engine's main bench judges the first reset only in its 32nd cycle.
  The rule from the third cycle of the first reset is checked by the
  port-level bench at RTL, which a release does not count.
* The share run spaces offers and grants evenly. It does not follow the
  top's grant order, and gave 2.7 cycles of ``out_valid`` a word against 3.2
  in the top.
* The order in which the reorder grants the engines is not checked, as the
  specification does not fix it.
* The minimum of four access cycles on APB is not checked. An access made
  while the core is in reset completes with ``apb_pslverr`` in fewer.
* The scan shift simulation covers shifting only, at zero delay, on the
  placed netlist. Capture, test patterns and the shift timing after clock
  tree synthesis are not simulated.
* The four-state reset check releases both resets together and watches only
  the control outputs and one read of ID and STATUS. Data outputs and the
  routed netlist are not part of it.
* The locked main bench's race phase fails at 909 ps, as above. The race
  bench's lead of 320 cycles suits the present path from a frame's last word
  to its shift start, about 295 cycles; a path outside about 65 to 320
  cycles would fail it with its message.
* The normalization loop check reaches the engines' ``norm_load`` by name,
  so it runs on the RTL only, and no run had a shift open during a reset or
  restart.
* A mutant that holds an SRAM's clock-gate enable at 1 survives every bench,
  since the benches watch function and not the clock that idle cycles add.
* ``restart_word_tb`` aims its ready run at the retirement's timing in the
  present RTL (462 cycles after frame 5). The make runs' witness fails when no
  trial meets all four engines offering, but sign-off's runs have no witness,
  so a drift of that timing would leave them passing without the case.
* In the boundary run 11 of the 46 points had no engine offering at the
  restart pulse, and these pass without the reorder's mend too.
* The restart bench accepts the old-chain words taken between the core
  taking RESTART and the end of the APB write if they match the old stream,
  since the ports cannot show that moment exactly.
* The reorder drops the offered words of all four engines within the eight
  guard cycles after ``cfg_restart``, about four cycles to spare. This was
  reasoned from the RTL; the stalled and boundary runs exercise it, and no
  proof or bench aims at the margin.
* ``apb_cut_tb`` runs one phase of ``pclk`` against ``clk``. The APB mend
  needs the core to see the request fall, which the minimum ``presetn``
  length gives; a shorter ``presetn`` is not tested.
