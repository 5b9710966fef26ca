Release 1.2.1
=============

Release 1.2.1 is the layout of commit c6a6891. It makes an engine-level
bench the engine's main bench, so that the engine's release counts the
faults that only its ports show (record Verification, section Engine main
bench), times the flow's routed stages on sign-off's extraction (record Flow
and sign-off correlation for release 1.2.1), and reads the clock insertion
split from one file (record Engine port hold budgets for release 1.2.1). The
RTL and the locked testbench are those of release 1.2.

From one clean checkout of that commit beside the locked limits, with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` (run signoff-5)
and ``make handoff`` were run, and then ``signoff run --release`` at both
levels, each into its own folder. Release 1.2.1 passes its release bars at
both levels. The lock check was judged in every
sign-off run and passed.

========================  ==============================================================  ==============
Run                       Verdict                                                         Time
========================  ==============================================================  ==============
make signoff              SIGNOFF PASS at both levels; every project script passes        59 min 10 s
fec_engine --release      SIGNOFF PASS, 29 checks passed; the main bench alone catches    6 min 52 s
                          27 of the 30 drawn and 19 of the 20 in control logic
canberra_fec --release    SIGNOFF PASS, 30 checks passed, levels (which reads the         45 min 28 s
                          engine's release verdict) and record included
make handoff              first run stopped at the pin order check, since ``pclk``,       2 min 59 s
                          ``presetn``, the top chains and the test pins moved up to
                          1.536 um west; after ``make pin-order`` every view built and
                          read back                                                       0 min 15 s
========================  ==============================================================  ==============

The sign-off command read:

========================  ==============  ==============
Figure                    fec_engine      canberra_fec
========================  ==============  ==============
placed cells              32,034          16,536
standard-cell area        5,203.8 um2     2,618.3 um2
utilization               60.11%          52.70%
setup, SS                 +57.8 ps        +38.5 ps
hold, FF                  +14.1 ps        +14.3 ps
power at the workload     63.39 mW        269.35 mW
static IR drop, VDD       0.579%          0.714%
========================  ==============  ==============

The project's scripts in ``make signoff`` read, on sign-off's parasitics:

.. code-block:: text

   check: clk flat insertion, worst at u_engine0/u_loader.column_low[59]$_DFF_P_/CLK    514.6 ps  limit   590  within
   check: clk flat skew                                                  80.6 ps  limit   100  within
   check: clk flat skew                                                  56.1 ps  limit   100  within   (FF)
   check: u_engine0/clk insertion from clk                              210.1 ps  limit   240  within
   check: u_engine0 insertion below its clk pin, 7025 sinks             304.5 ps  limit   330  within
   check: flat func SS    setup 27.4 ps, hold 33.2 ps
   check: flat func FF    hold 14.1 ps
   check: flat shift SS   setup 4457.4 ps, hold 33.2 ps
   check: flat shift FF   hold 14.1 ps
   PASS SLVT share fec_engine: 4.05% of 32034 standard cells, limit 25%
   PASS SLVT share canberra_fec: 5.32% of 16536 standard cells, limit 25%
   PASS clock trunk layers fec_engine: 155 trunk nets, 0 misses, trunk layers M5-M6
   PASS clock trunk layers canberra_fec: 127 trunk nets, 0 misses, trunk layers M6-M7
   PASS IR drop share: 1.293% for both levels, limit 2.0%
   scan-sim: fec_engine: 8 of 8 chains deliver the pattern at their reported length
   scan-sim: canberra_fec: 36 of 36 chains deliver the pattern at their reported length

The flat timing lines are shortened from the script's tables: every mode and
corner passed with no negative slack, and the clock slew script passed at
every level, mode and corner. The engine lines are those of ``u_engine0``;
the other engines lie within 1 ps of them.

Power on both workloads
-----------------------

The engine's power now comes from its main bench's run at one engine's share
of the top's stream, and the block's figure takes each engine at that
figure. Releases 1.1 and 1.2 took the engine's power from the top's workload
run at ``u_engine0``, in which the engine decodes for about a quarter of the
run and is idle while the bench reads the histograms. The second row was
measured on the same release layout with a scratch copy of the engine's
configuration whose main bench is the top's, as in release 1.2 (``signoff
run --only power``).

====================================  ==========  ==========  ==========
Engine power on                       1.1         1.2         1.2.1
====================================  ==========  ==========  ==========
the engine's share run (sign-off)     --          --          63.39 mW
the top's workload at ``u_engine0``   62.1 mW     36.45 mW    36.45 mW
====================================  ==========  ==========  ==========

Of the engine's 63.39 mW on its share run, the SRAMs draw 47.49 mW and the
cells outside them about 16 mW. The block's 269.35 mW is four engines at
63.39 mW and the top's own 15.79 mW, of which its five SRAMs draw 11.9 mW.
On the top's workload the block would read 161.6 mW (161.3 mW in release 1.2).
With input in every cycle, faster than the top feeds an engine, the engine
drew 65.7 mW on the release 1.2 layout.

Most of the recovery of release 1.2 is the SRAMs' clock energy. The kit's
SRAM views charge a fixed energy on every clock edge, whatever the chip
enable, so with each SRAM clocked only in the cycles that access it the
engine's nine SRAMs drew 7.9 mW of instance power on the top's workload,
where they drew 33.5 mW, while the cells
outside the SRAMs drew 6.1 mW in release 1.1 and 6.0 mW in 1.2. A memory
whose view charges only the enabled cycles would show no such saving, and
every power figure here is an estimate of the views, not of silicon.

Power by group, from ``make power-groups`` on the share run and the top of
run signoff-5, and from ``scripts/records/power_groups.py`` on the scratch
run of the top's workload named above, all on the same layouts:

=====================================  ============  ============  ============
Group, mW                              engine,       engine,       canberra_fec
                                       share run     top's         own
                                                     workload
=====================================  ============  ============  ============
clock network                          3.286         1.657         1.994
registers                              5.496         1.990         0.945
combinational logic from synthesis     2.850         0.920         0.049
slew and fanout repair buffers         3.383         1.225         0.577
timing repair cells                    0.332         0.129         0.078
hold buffers                           0.483         0.118         0.244
port buffers                           0.066         0.006         0.026
SRAMs, per-instance report             24.992        7.908         1.375
SRAMs, fixed power of the limits       22.500        22.500        10.500
total                                  63.389        36.452        15.789
=====================================  ============  ============  ============

The per-instance SRAM rows are the views' clock-pin energy and 1.16 mW of
the engine's macro leakage: a register
file's view charges 1.345 pJ on each edge of each of its two clocks (the
kit's Liberty of ``fakeregfile_64x64``), so its
figure follows only how many cycles its clocks run, which the RTL's clock
gates set. Taken together, the SRAM rows of the share run (47.49 mW) leave
15.90 mW to the standard cells. Reaching 59.0 mW per engine needs 4.39 mW,
28% of that, taken off the standard cells or off the SRAMs' clocked
cycles. All slew and fanout repair buffers and hold buffers together draw
3.87 mW, less than that, so the layout alone does not reach the aim; the
RTL's clock gating or the workload decides it.

Targets
-------

Every target that release 1.2 met is met on sign-off's figures except
power: the engine's 63.39 mW lies above the 59.0 mW aim and the block's
269.35 mW above 263.0 mW, since the figure now comes from an engine that
decodes throughout its run. On the top's workload, the basis of that aim,
the engine draws 36.45 mW. The flow and sign-off agree within 0.8 ps at the
20 worst endpoints of each level at SS and FF (record Flow and sign-off
correlation for release 1.2.1, which also names the output paths that the
flow still reads more pessimistic).

The engine has one cell more than release 1.2 (32,034). The top holds 651
cells more (16,536), and the block 144,672: the top was placed again on the
engine's views from sign-off's extraction, and its tree, now bounded at
15 ps of skew, left more to the repair at the tree stage. The cell targets
of 32,000, 15,000 and 143,000 stay open.

Not covered: the SRAMs have typical-only timing and no layout in the kit, so
every figure through an SRAM is an estimate and the GDS holds placeholders.
Review rows R11, R12 and R26 stay open with their reasons.

Checks beside the release
-------------------------

``make ci`` from a clean clone of c6a6891 with an empty ``HOME`` (``.ci/run``)
passed in 11 min 22 s, with the engine's main bench, the correlation
self-test and the flow of the engine to its routed netlist. ``make
signoff-scripts-selftest``, ``make port-budgets-selftest`` and ``make
flow-correlation-selftest`` ran as expected on the working tree of that
commit.

What failed or went unchecked
-----------------------------

- The power aims of release 1.2 are missed on sign-off's figures, as above.
- The cell targets stay open, and the top holds 651 cells more than in
  release 1.2.
- The flow reads the top's output ports up to 62 ps more pessimistic than
  sign-off (``llr_ready``), from how the timers take a reference pin's
  clock arrival for setup; it was not mended.
- Each design of this release was built once, with one seed.
- CI on commit 6062d61, which recorded this release, failed the lock check:
  that commit had reworded a locked file (the test cases' notes) after the
  release runs. Commit b51efa7 restored the locked copy, and ``.ci/run`` in a
  clean clone beside the locked files, with an empty ``HOME``, then passed in
  9 min 48 s with the lock judged at both levels. The release runs above were
  made on c6a6891, which holds the locked copy.
