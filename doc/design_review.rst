canberra-fec design review
==========================

The plan was read against the requirements alone, and each finding below was
shown with a concrete failing case before the plan was changed. The table
keeps the failing case, its severity, the fix that the specification now
carries, the test or run that covers it, and the state of that test or run.
Rows R1 to R13 come from the first reading of the plan, rows R14 to R18 from
a second one, row R19 from the code script's first run on the plan's
schedule, row R20 from the mutant runs of the sign-off, row R21 from the
review of the first full pass, rows R22 and R23 from the recovery of
release 1.2, rows R24 to R26 from the review of release 1.2, rows R27
and R28 from the change request of release 1.3, rows R29 to R32 from
the 1.1 GHz grade of release 1.4, rows R33 and R34 from release 1.4.1, and
rows R35 to R40 from the wide-bank derivative of release 1.5 and the review
of release 1.4.1, and rows R41 and R42 from defects of the top's RTL found
after release 1.5.

A state of "met" was seen in ``make model-check``, ``make bench`` and ``make
engine-bench`` on this revision, where the code script, the model tests, the
twelve top runs with their assertions and the eleven engine runs all passed.
The layout figures of rows R11 to R13 were read from the sign-off from a
clean checkout (run signoff-2) and the runs it names; the other rows' layout
figures come from the first whole sign-off runs in the Runs record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 22 19 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - APP bank alternation held only inside a half-pass. With a write-back
       lag of 31 cycles, 34 of the 48 write-backs of a fully active layer hit
       the bank that is being read, because half 1 starts in the bank where
       half 0 ended.
     - blocker
     - The read bank is the cycle number of the shift modulo 2, every layer
       starts in bank 0, half 1 reads its edges in reverse order, and the lag
       is odd.
     - bank schedule of a whole shift for every odd lag in the code script;
       engine assertion that no bank gets two accesses in one cycle
     - met
   * - R2
     - The shared input bus had no ready. A frame completing at shift cycle
       330 sends 48 words while neither APP bank has a free port until cycle
       576, so words are lost or about 6,000 flops are needed.
     - blocker
     - Each engine has ``in_ready`` and takes a word only when it can store
       it, the stager serves the engines in turn, and a two-word register
       joins the even and odd words.
     - bench run ``bursts``; the bank assertion; bench run ``workload``
     - met
   * - R3
     - Channel sign bits were lost on every APP write-back, because the lanes
       keep only the 6-bit Q and the SRAM has no write mask, so the
       corrected-bit count compared against junk.
     - serious
     - Six channel-sign words per position in APP memory, written at loading
       and read at retirement. Processing words hold 7-bit APP values only.
     - histograms of corrected bits compared with the model in every bench
       run
     - met
   * - R4
     - Retirement at the end of a shift put 84 decision words from four
       lockstep engines into the single-port reorder SRAM within 64 cycles,
       losing at least 20 words or taking 660 cycles per shift (8.15 Gb/s).
     - serious
     - Retirement runs in the next shift's free APP slots, over one shared
       64-bit decision bus with a grant per engine, at most one reorder
       write per cycle.
     - bench run ``workload`` (``position_cycles`` at most 640,
       ``throughput_mbps`` at least 8,400); reorder assertion of one SRAM
       access per cycle
     - met, 624.38 cycles per position and 8,610.1 Mb/s in ``workload``
   * - R5
     - New offset and scale reached the last half-pass of the shift before.
       Its write-backs ran until about cycle 606 while the new parameters
       landed at about 587, so 19 of 24 updates per lane used the wrong ones.
     - serious
     - Each lane forms R1 and R2 once per half-pass from its own shift's
       parameters, and new parameters apply from the next shift boundary.
     - bench run ``table`` (selection changes every shift, bit-exact against
       the model); monitor assertion that the loop takes at most nine cycles
     - met
   * - R6
     - A port accepted a transfer in the cycle its reset asserted. The
       demapper counted word W as taken while the stager's capture register
       cleared at the same edge.
     - serious
     - Reset asserts synchronously through the synchronizer, and every
       port's ready and valid are gated by the synchronizer's output.
     - bench runs ``reset_core``, ``reset_apb`` and ``reset_both``, with
       port assertions that no transfer completes in reset
     - met
   * - R7
     - After a reset of one domain alone, the APB copy and the core copy of
       the configuration differed without any sign.
     - serious
     - The only copy of the configuration is in the core domain, every APB
       access goes through the handshake, and a sticky bit reports a core
       reset.
     - bench runs ``reset_core`` and ``reset_apb``, with configuration reads
       and decoding checked against the model
     - met
   * - R8
     - A synchronous reset did not reach flops behind a closed clock gate, so
       ``dec_valid`` could power up at 1 and stay unknown through reset in a
       four-state run.
     - serious
     - Every clock-gate wrapper ORs the synchronized reset into its enable.
     - four-state simulation from an unknown state (no control output
       unknown after reset); bench run ``reset_both`` from a random start
     - four-state check passed at both levels in the runs that the
       verification document records, not run again here; gate-level runs
       passed in the first whole sign-off runs
   * - R9
     - A configuration write in traffic took effect at a shift that depended
       on the clock phase, so decoding could not be predicted.
     - serious
     - Configuration is committed as a whole at the next shift boundary, and
       APPLIED_SHIFT records the shift.
     - bench run ``commit`` (model applies the change at the recorded shift)
     - met
   * - R10
     - The top outline of 380 x 237 um left 28 um for the west and east
       bands and 13 um for the south band, and 52% utilization of the top's
       own area was out of reach (about 16%).
     - blocker
     - Utilization counts cells, taps and macros (engines at the top) over
       the core, as the floorplan tool and the sign-off count it, and the
       outline follows from it with bands around the array.
     - floorplan check on the placed top (utilization, aspect, channel
       widths)
     - placement and macro checks passed in the top's first whole
       sign-off run
   * - R11
     - Nine macros in a 170 x 106 um engine left about 21 um per logic
       column, and the outer APP and FIFO macros faced the back of another
       macro across 3.4 um (164 tracks for 269 pins).
     - blocker
     - Macros stand in mirrored pairs facing logic columns, the FIFO register
       files stack into one column, and the outline follows from 54%
       utilization.
     - floorplan check on the placed engine (orientation, pin sides); global
       route of the engine with no overflow
     - floorplan checks passed in every whole sign-off run of the engine;
       open for global route, which left 32 congested edges (run
       signoff-2), with no DRC after detailed routing
   * - R12
     - The 12 um horizontal channel carried about 324 wires against about
       220 usable tracks.
     - serious
     - The shared buses run in the north and south bands to the engines'
       outer edges, and the channels are kept for the clock tree, the
       monitor loop and power. Open: the routed top still has 1,670 other
       nets in its channels at global route (run chan-0). Closing the
       channels with routing obstructions cost 162 ps or more at placement,
       as the reorder's engine select and the input bus cross the array
       there, and left the clock tree 547 ps of skew or more (chan-2,
       chan-3).
     - global route of the top with no overflow in the first full pass;
       the routing stage's count of cells and nets in each channel by kind
     - open, signal nets still run in both channels (run chan-0), and the
       top's global route left 4 congested edges (run signoff-2), with no
       DRC after detailed routing
   * - R13
     - The 100 ps skew budget left out the aging derate on clock paths that
       the two levels do not share (40 to 84 ps), and boundary hops needed
       hold margin that neither level's budget gave.
     - serious
     - The budget is derived again from the measured split of release 1.0
       (about 41 ps of derate below the engines' pins, 59 ps of raw spread).
       The top is clocked through a trunk to a hub at the crossing of the
       channels, where every pair of sinks parts, with one padded path to
       each band, one clock gate copy a band, and engine ports carry
       minimum-delay budgets.
     - flat timing script (setup and hold at SS and FF over both levels'
       netlists and parasitics); insertion delay and skew script; skew
       split record
     - closed, flat skew 94.1 ps at SS (54.9 ps at FF) in the sign-off from
       a clean checkout of release 1.1 (run signoff-3), 41.9 ps of it
       derate; flat setup and hold pass at SS and FF
   * - R14
     - Frozen positions subtracted a check message that was never added to
       their APP. A bit with +4 from other sources and R = +2 from check
       p + 2 reads APP = +6. Shift p + 1 stores R = +8 without updating the
       frozen APP, and shift p + 2 forms Q = 6 - 8 = -2, so a correctly
       decided bit enters with the wrong sign.
     - serious
     - A frozen edge feeds the lane -31 or +31 with the sign of the decided
       APP and subtracts nothing. The model follows the same rule.
     - model unit test of the frozen rule; every bench run bit-exact
       against the model
     - met
   * - R15
     - A shift that starts an odd number of cycles after the previous start
       collides with the previous shift's write-back. With a lag of 33 and a
       start at cycle 595, the new reads and the old write-backs both need
       bank 0 from cycle 595 to 608.
     - serious
     - A shift starts only an even number of cycles after the previous
       start (one phase bit for all four engines, at most one cycle lost).
     - code script (odd start offsets collide, even ones do not); engine
       assertions on start spacing and bank use; bench run ``bursts``
     - met
   * - R16
     - The first positions of a chain were decided after fewer iterations.
       Position 0 was decided after one shift, so a bit with LLR -4 whose
       checks each hold an unrefined LLR of magnitude 1 is decided wrongly
       and frozen.
     - serious
     - A chain starts at window index t = -3 with one position loaded per
       shift, checks below position 0 are skipped, and the first three
       shifts output nothing, so every position takes part in four shifts.
     - model and every bench run (bit-exact from the first output frame)
     - met
   * - R17
     - An APB restart did not define which LLR word begins the new chain.
       With one buffer full and the other holding 57 of 192 words, keeping
       the data decodes old positions against false zeros, and clearing it
       misaligns every later frame.
     - serious
     - On restart the stager takes input to the end of the current frame and
       discards it, holds ``llr_ready`` low while the engines, stager and
       reorder return to the chain start, and the next accepted word is word
       0 of position 0.
     - bench run ``restart``
     - met
   * - R18
     - The histogram SRAMs were never cleared. A bin that powers up as
       0x9C3F0012 reads that value plus the true count, and a later core
       reset leaves old counts while the shift counter restarts.
     - serious
     - After every core reset the monitor writes zero to all words of both
       histogram SRAMs before any update, and APB reads wait until that is
       done.
     - bench run ``histogram``; gate-level runs from random memory contents
     - bench run met; gate-level runs passed in the first whole sign-off
       runs
   * - R19
     - The plan took the rows of a check position in the order 0, 1, 2 and
       claimed that consecutive layers share no block column. Row 2 of
       position c and row 0 of position c + 1 share 16 block columns, and the
       later layer reads some of them up to 25 cycles before the earlier
       layer's write-back, for every odd lag from 25 to 47.
     - blocker
     - Rows are taken in the order 2, 1, 0, which changes no result because
       the rows of one position are disjoint. The shift after a shortened
       shift 0 to 2 starts only once its write-back has ended.
     - code script (adjacent layers share no column, no word read before its
       write-back for any start offset); every bench run bit-exact
     - met
   * - R20
     - The engine ports set no rate for taking input words. A loader that
       drops ``in_ready`` for a cycle after every take, and so takes at most
       every second word, passed every bench run, because the stager offers
       each engine a word only every fourth cycle.
     - minor
     - Before the first start of a chain the engine takes position 0 with
       ``in_ready`` low in at most 24 of the cycles that offer its words
       (interface description, section Engine input rate).
     - engine bench load rate check, its injected fault, and the engine's
       sign-off mutants
     - met, the mutant is caught in the engine's draw
   * - R21
     - One scan chain per engine held 7,013 flops and the top's core chain
       2,637, so a pattern took 7,013 shift cycles, 70 us at the 100 MHz
       shift clock.
     - serious
     - Eight chains per engine and three for the top's core flops, each cut
       from the placement order, and one for the APB flops, each on its own
       port pair at the top's south edge (36 pairs, at most 879 flops, 8.79 us
       a pattern). The port widths changed after the RTL freeze for this.
       Since release 1.2 the chains are linked again in the order of the
       clock leaves after the tree, with the same parts.
     - floorplan and scan check (length, balance and port of every chain);
       scan shift simulation of all 8 and 36 chains
     - met in the sign-off from a clean checkout (run signoff-2)
   * - R22
     - Each SRAM was clocked on every cycle. The SRAM views charge 1.345 pJ a
       clock edge whatever the enable, so the engine's nine SRAMs drew
       33.5 mW of the 39.6 mW that its instances drew on the workload, with
       their enables high in 4 to 24% of the cycles (release 1.1).
     - serious
     - Each SRAM wrapper clocks its macro through a clock gate that the
       access enable opens, the register file through one a port.
     - all bench runs; sign-off's equiv, rtl, gatesim and power at both
       levels
     - met in release 1.2: 36.5 mW per engine (run signoff-4)
   * - R23
     - The engine held its functional inputs to a minimum delay of -40 ps,
       derived from the derate spread alone. The top's timing of release 1.1
       delivers them at least 83 ps after the engine's mean clock arrival,
       so the engine paid hold buffers on every input path, and the routed
       repair of one trial spent 942 buffers on 16 input paths and left an
       input path to a clock gate with 1.6 ps of setup.
     - minor
     - The functional inputs have a minimum delay of 0 ps. Scan inputs and
       outputs keep -40 ps, which flat timing of release 1.2 shows to lie at
       least 8 ps inside the top's arrivals and captures (record Engine port
       hold budgets for release 1.2.1).
     - flat timing across the engine boundary at SS and FF in both modes
     - met in release 1.2 (run signoff-4) and release 1.2.1 (run signoff-5)
   * - R24
     - At a release only the engine's main bench counts for mutants. That
       bench was the top's, which never shows four faults of the engine: a
       loader that takes every second word, the monitor's start inverted for
       ``offset``, ``norm_pending`` never cleared and lane 24's clamp
       constant. It caught 25 of the 30 drawn. The engine's port-level bench
       catches them but judges the first reset from its third cycle, which a
       netlist from a random start fails.
     - serious
     - The engine's main bench is an engine-level bench that makes every
       check of the port-level bench, judges no output before the reset has
       acted, and adds a run at one engine's share of the top's stream.
     - sign-off's mutants, coverage and gatesim of the engine; the top's
       bench in the top's sign-off
     - met in release 1.2.1 (run signoff-5): 27 of 30 and 19 of 20
   * - R25
     - The flow timed the routed stages on the router's own extraction and
       read the constraints before the parasitics. On the top of release 1.2
       it read the worst setup path 17.9 ps more optimistic than sign-off,
       so its repairs and swaps aimed at a slack that sign-off did not see.
     - minor
     - The routed stages time on an extraction that equals sign-off's,
       read ahead of the constraints (record Flow and sign-off correlation
       for release 1.2.1).
     - ``make flow-correlation`` at the 20 worst endpoints of each level,
       SS and FF
     - met: the largest gap is 1.0 ps on the release 1.2 layouts
   * - R26
     - The engine's power came from the top's workload run, in which an
       engine decodes for about a quarter of the run and is idle while the
       bench reads the histograms. The figure of 36.5 mW then understates an
       engine that decodes a sustained stream, which draws 63.2 mW at its
       share of the top's input (the engine's main bench, on the layout
       before release 1.2.1).
     - minor
     - The engine's power comes from its main bench's run at one engine's
       share of the stream, and each release quotes both workloads.
     - sign-off power of the engine; the release record
     - closed on the restated basis of release 1.3: the 1.2 aims (59.0 mW
       per engine, 263.0 mW for the block) were set on the top's workload,
       where they are met (36.45 mW per engine, run signoff-5), and the
       share run's figures (63.39 mW per engine, 269.35 mW for the block,
       run signoff-5) are the reference from release 1.2.1 on; release 1.3
       bounds them at 64.0 mW per engine and 272.0 mW for the block on the
       share run, and 36.8 mW per engine on the top's workload
   * - R27
     - Neither level held a spare cell, so the first functional change after
       tape-out would have needed new base layers.
     - major
     - Both levels carry spare cells in fixed groups, tied off and held from
       every stage (specification, section Spare cells).
     - ``make spare-reach`` on the final DEF of each level (distance from
       every register to its nearest group, spares within reach of the
       register block), ``make cell-kinds``, and sign-off's placement and
       structure checks on the base
     - met on the base of release 1.3 (run signoff-6, and ``make
       spare-reach`` in run signoff-7 on the same layouts): 20 groups of 17
       in the engine and 25 at the top, registers at most 29.6 um and
       52.7 um from a group, 90 spares within 50 um of the register block
   * - R28
     - A change after release made on the base layout could move or change
       a cell, and so the base layers, without anything noticing.
     - major
     - The change is a scripted ECO stage on the base's routed database,
       driven by a committed change list, that uses spares alone and fails
       on any instance that differs from the base.
     - ``make check-metal-only`` (cells, pins, every layer below M1 by XOR,
       the engine's GDS, the top's abstract), with its self-test, sign-off's
       frozen check against the base, and ``make equivalence-eco``
     - met in release 1.3 (run signoff-7): 19 spares used, 0 differences
       from the base in cells, pins, the 18 layers below M1, the engine's
       GDS and the top's abstract; sign-off's frozen check 0 changes; the
       ECO'd netlist proved equal to the release RTL
   * - R29
     - At the 1.1 GHz grade's 909 ps, release 1.3's layouts fail setup: the
       engine at 10 endpoints (worst -12.4 ps, APP write data and the sign
       memory's collect registers) and the top at 14 (worst -56.7 ps,
       ``llr_valid`` through the stager to the register block's commit
       gate; the scan inputs of the north engines, the reorder's capture
       gates and the monitor's sum), timed on release 1.3's sign-off
       extraction.
     - blocker
     - Both levels are built again at 909 ps from one grade file, with the
       stager's chain start registered, the reorder's select one-hot, the
       engine's port budgets moved towards the top where the top missed,
       and the top's repairs priced for speed at high effort (record of
       release 1.4).
     - ``make path-classes`` on the 1.3 build and on the 1.4 build, and
       sign-off at 909 ps of both levels
     - met in release 1.4 (record of release 1.4)
   * - R30
     - The engine's setup repair at the placement kept or took back a
       whole-die buffering step of 2,400 to 5,200 buffers on a near tie, so
       that one spare group moved by a few sites swung the engine from
       29,200 to 33,300 placed cells, and in release 1.3 raised its clock
       network power from 1.66 to 2.08 mW on the top's workload.
     - major
     - The engine repairs setup at the placement and after the tree by
       sizing, pin swaps and threshold swaps, then mends what is left a few
       cells at a time.
     - ``make repair-probe`` (spare_g07 moved by five sites, cells outside
       the spares within 2% and clock network power within 5%), with its
       self-test
     - met in release 1.4 (record of release 1.4)
   * - R31
     - The locked main bench's race phase scans offsets 9 to 30 clk cycles
       for the shift start that meets an APB transfer timed in pclk edges.
       At 909 ps the meeting lies about 30 cycles later, the phase stops,
       and no bench run tests the alarm's same-cycle set and clear.
     - major
     - The race is tested by a bench of its own that finds the meeting at
       any period from 0.8 to 1.1 ns; the locked run stays in as a listed
       miss.
     - ``make alarm-race-check`` with its self-test, ``make grade-misses``
     - the new check met at 909 ps; the locked run open (pending list)
   * - R32
     - The flow timed the inputs of a gate that share one net as switching
       together, which sign-off does not, and read release 1.3's engine up
       to 5.7 ps slower than sign-off at ``u_loader.odd_pending[0]``.
     - minor
     - The flow's final timing and the correlation sessions time each input
       alone; the repairs keep the flow's default as margin.
     - ``make flow-correlation`` at the 20 worst endpoints of each level
     - met in release 1.4 (record of release 1.4)
   * - R33
     - The top placed its spare groups as fixed cells before global
       placement, so one group more re-rolled the whole placement. With a
       group added in the west arm of the horizontal channel, release 1.4's
       top kept +3.0 ps at ``llr_ready`` in the flow instead of +22.6 ps:
       the core reset synchronizer's last register moved 105 um east along
       the south band, away from the ports its reset reaches.
     - major
     - The top places its groups after global placement, which then does
       not depend on them, and the port budgets no longer read the input
       and output paths 46 ps and 10 ps more pessimistic than the budget.
     - ``make top-probe`` (one group moved by five sites, one group added,
       each built to the final timing: setup at SS and hold at FF at least
       +10 ps, cells outside the spares within 2%), with its self-test
     - met in release 1.4.1 (record of release 1.4.1): spare_g16 moved by
       five sites kept +20.2 ps and +15.7 ps with -0.84% cells, one group
       added +20.5 ps and +15.4 ps with +1.68%; the main build +19.8 ps and
       +15.4 ps
   * - R34
     - The port budgets named a reference pin at the register nearest the
       mean clock arrival. Sign-off's timer counted an output's budget from
       that register's late arrival and the flow's from its early one, so
       the top's outputs read 56 ps apart at SS (``dec_valid`` +75.6 ps in
       sign-off, +19.5 ps in the flow, +29.5 ps against the mean), a gap
       that the 20 worst endpoints did not show. Sign-off's reading was the
       lenient one, by 46 ps at SS, in every earlier release; release 1.4's
       outputs still meet the budget read from the mean.
     - major
     - The constraints add the mean arrival, taken as a number at the
       loaded corner, to each budget against the clock's ideal edge, so
       that every timer reads the budget alike.
     - ``make flow-correlation``, now also at the 10 worst input-port and
       output-port paths of each level within 5 ps, with its self-test
     - met in release 1.4.1 (record of release 1.4.1); on release 1.4's
       layouts the extended check fails at every output-port path at SS
   * - R35
     - The derivative's bank macro delivers 512 data pins on one 74 um edge,
       6.9 a micron, twice the base's density. At the base's column weights
       the lane logic spilled into the strip under bank 1 and the minima
       logic under the minima SRAM, and global routing left 18 edges over
       the adjusted capacity at those corners (9 after its repair).
     - major
     - Both banks face one lane column from either side; the FIFO column
       shrinks to what its pins need and two strap pairs, the lane column
       widens to 42.6 um, and the rows stop one row further from the
       SRAMs' feet (specification, Wide-bank derivative).
     - global route of the derivative's engine with no overflow,
       ``make doc-congestion-map``, the floorplan check, DRC after detailed
       routing
     - partly met in release 1.5: no DRC after detailed routing, the
       floorplan check passes; global route leaves 6 edges one track over
       the adjusted capacity, all with free tracks (17 before its repair;
       the base 20 and 77), so the target of no overflow stays open
   * - R36
     - The derivative's engine clocks seven macro pins instead of nine and
       builds another tree, so a split or hub taps carried over from the
       base would rest on the base's window.
     - moderate
     - The hub taps follow the engine's own clock report, and the
       derivative has its own insertion split, checked against its
       measured trees.
     - the sign-off clock insertion script with the derivative's split, flat
       skew at SS
     - met in release 1.5: insertion 513.8 ps (engine 272.0 of 330, top
       226.7 of 240), flat skew 87.2 ps at SS
   * - R37
     - The derivative changes scripts that the base shares (floorplan, global
       placement, routing, the GDS merge, the make includes), any of which
       could move the released base.
     - major
     - Each layout change takes effect only under a setting of the
       derivative's own settings files; the base's engine build is compared
       with release 1.4.1's checksums.
     - ``make base-check`` (the engine's netlists and final DEF, since the
       top's RTL changed in release 1.5.1), the base's ``make signoff`` at
       the release
     - met in release 1.5: the base's netlists and DEFs equal release
       1.4.1's byte for byte; in release 1.5.1 the base engine's still do,
       and the base gives SIGNOFF PASS at both levels under the engine
       limits of its own variant (run signoff-14)
   * - R38
     - The GDS merge kept the top's drawing of a via cell that a block drew
       differently under the same name. The derivative's top failed
       sign-off's GDS comparison (``fec_engine is not drawn as in its
       library``); in the base four of the engine's via cells were replaced
       in the same way, which the comparison did not flag.
     - major
     - A block's cell whose name the top draws differently is renamed with
       the block's name, so the engine keeps its own drawing.
     - sign-off's ``gds/cells`` of drc and lvs at both tops
     - met in release 1.5 at the derivative's top and, on an lvs run of the
       base's top with the new merge, at the base
   * - R39
     - At FF the correlation compared the 10 worst output-hold paths of a
       level, at the top all APB outputs, so no ``core_clk`` output was
       compared there (``dec_data[20]`` read 23.8 ps apart on release 1.4's
       constraints).
     - moderate
     - ``make flow-correlation`` compares the 10 worst input-port and
       output-port paths of each clock at each corner, and fails on a clock
       without rows.
     - ``make flow-correlation`` and its self-test in CI
     - met for the base: release 1.4's data fails (``dec_data[20]`` 19.7 ps
       apart at FF), and the base's release build passes with every port
       path of each clock within 0.2 ps; open for the derivative, where the
       flow finds no hold path at FF to a 256x256 data input that sign-off
       lists among its 20 worst, so the check cannot run
   * - R40
     - The core reset's port enable gates ``llr_ready`` and ``dec_valid``
       from one register that the placer puts anywhere along the south band.
       In the derivative it moved 66 um west when the engine changed, and
       its path to ``dec_valid`` became the top's worst at -0.8 ps.
     - major
     - Both designs keep the synchronizer's registers in a box at the
       south mouth of the vertical channel, derived from the south engines
       (the base from release 1.5.1, where left to the placer its path to
       ``llr_ready`` read +25.2, +10.3 and -7.0 ps over three layouts that
       differed in one spare group). No RTL changes.
     - ``make reset-sync-report`` (place and port slacks of both registers)
     - met in release 1.5.1: the base's enable register stands at 289.2,
       52.9 um and keeps +19.0 ps to ``llr_ready`` and +26.4 ps to
       ``dec_valid`` flat at SS, the derivative's at 288.7, 51.6 um keeps
       +35.8 and +55.6 ps; in neither is a path from the synchronizer the
       top's worst
   * - R41
     - An engine keeps an offered decision word across ``cfg_restart``. The
       reorder held its grants during the restart and then, with its write
       columns cleared, granted that word and stored it as column 0 of the
       new chain: output frame 0 of the new chain began with the two halves
       of an old-chain word and every later word of that chain came two
       words late, with the output ready and with it stalled until every
       buffer was full.
     - serious
     - While a restart is in progress the reorder grants every offered word,
       whatever its slot, and drops it (specification, Output reorder).
     - ``make restart-word-check`` (ready, boundary and stalled runs) with its
       self-test, in CI and as an extra bench of the top's sign-off
     - met in release 1.5.1
   * - R42
     - The core side of the APB crossing is not reset by ``presetn``. An
       access cut by ``presetn`` while it waited in the core (a histogram
       read during the clearing after a core reset) later raised its
       acknowledge, which answered the first access after ``presetn``: a
       read returned the cut read's data and a write was lost, both without
       an error.
     - serious
     - The core ends an access whose request fell before it completed
       without an acknowledge, and then takes the next request
       (specification, APB interface).
     - ``make apb-cut-check`` (read, write and control runs) with its
       self-test, in CI and as an extra bench of the top's sign-off
     - met in release 1.5.1
