Release 1.2
===========

Release 1.2 is the layout of commit 4698c28, which gates the SRAMs' clocks,
links the scan chains along the clock leaves and recovers buffering in both
levels (record Buffering, area and power recovery for release 1.2). From one
clean checkout of that commit beside the locked limits, with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` (run signoff-4) and ``make
handoff`` were run, and then ``signoff run --release`` at both levels, each
into its own folder. The lock check was judged in every sign-off run and
passed.

========================  ==============================================================  ==============
Run                       Verdict                                                         Time
========================  ==============================================================  ==============
make signoff              SIGNOFF PASS at both levels; every project script passes        54 min 42 s
make handoff              first run stopped at the pin order check, since the outline     3 min 43 s
                          grew by 0.054 um; after ``make pin-order`` every view built
                          and read back                                                   1 min 27 s
fec_engine --release      SIGNOFF FAIL on mutants alone: the main bench catches 25 of     7 min 26 s
                          30 (83.3% against 85%); 28 checks passed, record included
fec_engine --release,     the same, with the mutants row of ``tb/pending`` shown open     5 min 40 s
with the pending row
canberra_fec --release    SIGNOFF FAIL on levels alone, which reads the engine's          54 min 34 s
                          release verdict; 29 checks passed, mutants and record
                          included
self-tests                every self-test of the scripts, the hand-off, the records and    --
                          the scan simulation as expected; ``make regfile-gate-check``
                          and its self-test as expected
========================  ==============================================================  ==============

The engine's release run counts only the main bench, where ``make signoff``
also counts the engine's own bench (27 of 30 caught there). The new survivor,
number 10 of the draw, ties the enable of a register file's write clock gate
to 1. That clocks the ``fakeregfile_64x64`` write port in cycles whose write
enable is low and changes nothing else, but sign-off neither proves it equal
(its proof cuts the macro out) nor sets it aside as a change of a RAM's idle
pins. The row in ``tb/pending`` carries a ``tool:`` reason, and ``make
regfile-gate-check`` stands in: the register file as built and a copy with
that gate always open read alike over 200,000 random cycles, and the
self-test with the gate closed fails. The release bars allow no open row, so
release 1.2 is not signed off at ``--release``.

The sign-off command read:

========================  ==============  ==============
Figure                    fec_engine      canberra_fec
========================  ==============  ==============
placed cells              32,033          15,885
standard-cell area        5,203.7 um2     2,499.7 um2
utilization               60.11%          52.64%
setup, SS                 +57.6 ps        +35.6 ps
hold, FF                  +14.1 ps        +13.3 ps
power at the workload     36.45 mW        161.28 mW
static IR drop, VDD       0.459%          0.573%
========================  ==============  ==============

The project's scripts in ``make signoff`` read, on sign-off's parasitics:

.. code-block:: text

   check: clk flat insertion, worst at u_monitor.corrected_in[35]$_DFF_P_/CLK    518.8 ps  limit   590  within
   check: clk flat skew                                                  85.7 ps  limit   100  within
   check: clk flat skew                                                  55.3 ps  limit   100  within   (FF)
   check: flat func SS    setup 32.1 ps, hold 27.0 ps
   check: flat func FF    hold 13.3 ps
   check: flat shift SS   setup 4539.5 ps, hold 27.0 ps
   check: flat shift FF   hold 13.3 ps
   PASS SLVT share fec_engine: 4.05% of 32033 standard cells, limit 25%
   PASS SLVT share canberra_fec: 5.29% of 15885 standard cells, limit 25%
   PASS clock trunk layers fec_engine: 155 trunk nets, 0 misses, trunk layers M5-M6
   PASS clock trunk layers canberra_fec: 116 trunk nets, 0 misses, trunk layers M6-M7
   PASS IR drop share: 1.032% for both levels, limit 2.0%
   scan-sim: fec_engine: 8 of 8 chains deliver the pattern at their reported length
   scan-sim: canberra_fec: 36 of 36 chains deliver the pattern at their reported length

The flat timing lines are shortened from the script's tables: every mode and
corner passed with no negative slack.

Power by group, from ``make power-groups`` on the same runs:

=====================================  ==========  ============
Group, mW                              fec_engine  canberra_fec
=====================================  ==========  ============
clock network                          1.657       1.707
registers                              1.990       0.944
combinational logic from synthesis     0.920       0.051
slew and fanout repair buffers         1.226       0.569
timing repair cells                    0.129       0.055
hold buffers                           0.116       0.248
SRAMs, per-instance report             7.908       1.375
SRAMs, fixed power of the limits       22.500      10.500
engines, 4 x 36.45 mW                  --          145.804
total                                  36.451      161.284
=====================================  ==========  ============

Not covered: the SRAMs have typical-only timing and no layout in the kit, so
every figure through an SRAM is an estimate and the GDS holds placeholders.
The cell targets of 32,000 per engine, 15,000 at the top and 143,000 for the
block stay open. Review rows R11 and R12 stay open with their reasons.
