canberra-fec verification
=========================

The block is verified at the ports of ``canberra_fec`` by one self-checking
testbench, ``canberra_fec_tb``. It reads the vector cases that the reference
model writes, offers their LLR words on ``llr_``, takes the decoded words on
``dec_`` and compares each with the model, and drives the APB registers on
``pclk``. The engine has no bench of its own. It is verified inside the top,
and the sign-off configuration of ``fec_engine`` runs the same bench with its
mutants and coverage taken in ``u_engine0``.

Two smaller scripts check the netlists. The scan shift simulation pushes a
pattern through every chain of the placed netlist, and the four-state reset
check starts the synthesized netlist from unknown values and checks that
reset clears the control outputs.

Running
-------

All targets run from the repository root. The bench runs in Verilator and in
the four-state simulator, and the netlist scripts run in the four-state
simulator.

================================  ================================================
Target                            What it does
================================  ================================================
``make bench``                    the twelve runs in Verilator
``make bench-inject``             each injected fault of the next section, which
                                  must fail its run with the expected message
``make bench-4state``             the twelve runs in four states
``make bench-4state-inject``      the two faults that only four states can show
``make scan-sim-fec_engine``      scan shift simulation of the placed engine
``make scan-sim-canberra_fec``    scan shift simulation of the placed top, with
                                  the placed engine netlist in each engine
``make xcheck-fec_engine``        four-state reset check of the synthesized
                                  engine
``make xcheck-canberra_fec``      four-state reset check of the synthesized top,
                                  with the synthesized engine netlist
================================  ================================================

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

Coverage and mutants
--------------------

These figures come from ``signoff run signoff/fec_engine.toml --only
coverage,mutants`` and ``signoff run signoff/canberra_fec.toml --only
coverage,mutants`` on this revision of the bench.

============================  ==========================  ==========================
Figure                        fec_engine                  canberra_fec
============================  ==========================  ==========================
Lines                         99.8% (566 of 567)          99.5% (1,072 of 1,077)
Branches                      99.6% (279 of 280)          99.1% (528 of 533)
Mutants, all                  26 of 30 (1 proved          27 of 30 (1 set aside)
                              equivalent)
Mutants, control logic        17 of 20 (2 proved          18 of 20 (3 proved
                              equivalent)                 equivalent)
============================  ==========================  ==========================

The uncovered lines of the top are a core reset met in the HOLD state of
the APB side, a HOLD state that waits more than one cycle for the
acknowledge to fall, the default item of the edge ROM, the clamp to the last
HIST_CORR bin, which a corrected count of at most 1,536 never reaches, and
the test-mode arm of the reset synchronizer.

Survivors
~~~~~~~~~

None of the survivors below changes a port or register of ``canberra_fec``
in a way that the specification rules out. With each of them, the workload,
bursts, backpressure and restart runs of the sign-off build also ended in the
same cycle as without a mutant, except with the reorder grant mutant.

==================================  ==============================================
Mutant                              Why the top cannot show it
==================================  ==============================================
``fec_engine_loader.v:246``,        ``in_ready`` falls for one cycle after each
``!loaded`` inverted in             take. The stager refills an engine's staging
``taken_accept``                    register through the input buffer only after
                                    a take, and offers that engine its next word
                                    several cycles later, when ``in_ready`` is
                                    high again.
``fec_engine_signs.v:83``, lost     ``read_done`` differs only in the first cycle
reset of ``read_done``              of a reset. The word register is clocked
                                    during reset anyway, and the top holds the
                                    engine reset for at least 32 cycles.
``fec_engine_lane.v:151``, lane     R2 saturates at 13 instead of 15 in one lane.
24 of engine 0, 15 read as 13       The stored R2 carries the same change, so the
in the R2 clamp                     next Q of the check is unchanged. A decision
                                    changes only when the weakest edge holds
                                    Q = 14 against the message while every other
                                    edge is at 16 or more, at the check's last
                                    update. No case reaches that; it needs a
                                    stream searched for it with the model.
``fec_engine_schedule.v:244``,      The edge pipeline is clocked in every cycle.
``s1_valid`` stuck at 1 in          Every stage that is read is qualified by its
``line_enable``                     valid or active bit, so only power changes.
``fec_engine_monitor.v:42``,        The offset follows the registered offset
start inverted for ``offset``       except in the start cycle. The top pulses
                                    ``norm_valid`` only before shift 0 or after
                                    the engine reports the counts of a shift,
                                    when its half-passes are done, so every
                                    layer still sees the offset of its shift.
``fec_engine_monitor.v:47``,        ``mon_ready`` no longer waits for
``norm_pending`` never cleared      ``norm_valid``. The top starts a shift only
                                    when its own parameters are loaded and all
                                    four engines are ready, and the other three
                                    still wait.
``fec_engine_lane.v:102``, lane     The index is not cleared at the start of a
28, ``start_index`` not             half-pass. It is kept only when every
restarted                           ``|Q|`` is 31, and then R1 equals R2, so no
                                    message changes.
``fec_engine_loader.v:251``,        ``in_ready`` is high during reset and
engine 1, ``in_ready`` set          restart. The stager offers no word in those
in reset                            cycles, and ``in_ready`` is high right after
                                    them while position 0 loads.
``fec_sram_64x256.v:12``,           The minima macro of engine 3 reads in idle
engine 3, ``ce_in`` stuck at 1      cycles. The read registers take its output
                                    only after a read that the minima memory
                                    issued. The rule for idle RAM pins was not
                                    applied to it in this run.
``fec_stager.v:139``, bit 6 of      Engine 3's pointer runs from 144 to 191, where
engine 3's pointer stuck at 0       bit 6 is always 0. The changed compare also
in the last-word compare            matches 255, which the pointer never reaches
                                    after reset.
``fec_reorder.v:94``, grant         The grant pointer moves only when no engine is
pointer update inverted             eligible, so the grant order becomes a fixed
                                    priority. The output order comes from the
                                    reorder's slots and does not change. Only the
                                    cycle of each write does, which the
                                    specification leaves open: the workload ran
                                    622.92 cycles per position against 624.38.
``fec_engine_monitor.v:37``,        The next offset and scale follow the inputs
engine 2, ``norm_valid``            in every cycle but the pulse. The top holds
inverted for ``next_offset``        ``norm_offset`` and ``norm_scale`` from one
                                    pulse to the next and starts a shift at least
                                    three cycles after it.
==================================  ==============================================

An engine-level bench that drives the engine ports alone would reach the
loader, monitor and ``in_ready`` mutants, since the top masks them.

Scan shift simulation
---------------------

``scripts/scan/scan_sim.py`` reads the stitching report of a level
(``build/LEVEL/place/scan_chains.txt``), checks that every listed cell is a
scan flop of the placed netlist and that no scan flop is off every chain,
and writes a bench that holds ``scan_en`` high (and at the top ``test_mode``,
``rst_n`` and ``presetn``), runs ``clk`` and ``pclk`` in phase at the shift
period of 10 ns and shifts a pseudo-random pattern into every chain. The
cells come from the kit's Verilog models, with low- and super-low-threshold
names mapped onto the regular-threshold models, and the macros from
``tb/macros``. The script then finds the delay and polarity at which each
``scan_out`` repeats its ``scan_in``. A chain passes when the delay is the
length that the report gives and the pattern arrives inverted exactly when
that length is odd, since the scan flop has only QN. The top's chains 0 to 3
run through the placed engine netlist and take the engine's length.

================================  ======  ======  ==========
Chain                             Clock   Stages  Polarity
================================  ======  ======  ==========
engine ``scan_in``                clk     7,013   inverted
top ``scan_in[0]`` to ``[3]``     clk     7,013   inverted
top ``scan_in[4]``                clk     2,637   inverted
top ``scan_in[5]``                pclk    67      inverted
================================  ======  ======  ==========

Every chain delivered the pattern at its reported length in the runs of
``make scan-sim-fec_engine`` and ``make scan-sim-canberra_fec`` on the
placed netlists of this revision. Each took under 2 s. The script fails on a
missing netlist or report, a report line it does not parse, a cell that is
not in the netlist, a simulator that does not start or exits with an error, a
time-out (600 s) and a bench that does not reach its end. With
``--self-test`` it ties the scan input of the middle flop of the first chain
to 0 in a copy of the netlist. That chain then failed and the others passed,
at both levels.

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

What is not checked
-------------------

* The engine ports are seen only through the top. Engine behaviour that the
  top never exercises, such as ``norm_valid`` within a shift or a short
  engine reset, is not checked.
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
