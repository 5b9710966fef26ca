Runs
====

Each row is one run of the flow on the committed scripts at the named
commit, at SS (0.63 V, 100 C) with the long-life derates and the clocks
ideal up to the clock tree. Setup slack is the worst negative slack (WNS) and
total negative slack (TNS) of the functional mode. Hold, overflow and DRC
columns stay empty until the stage that measures them has run.

==========  ==========  ===========  =========  =========  ======  ========  =====  ==============  =========================================
Run         Commit      Stage        WNS (ps)   TNS (ps)   Hold    Overflow  DRC    Area (um2)      Decided
==========  ==========  ===========  =========  =========  ======  ========  =====  ==============  =========================================
synth-1     c4605c1     synthesis    +53.3      0          --      --        --     3,721.6 engine  LANES = 32 (23,599 cells per engine)
synth-2     6c5dce2     synthesis    -114.0     --         --      --        --     1,165.9 top     top's own logic is 6,608 cells
place-1     c4605c1     placement    +81.0      0          --      --        --     5,182.3 engine  engine floorplan and macro columns hold
place-1     c4605c1     placement    -116.0     -439.6     --      --        --     2,079.0 top     reset bypass path, see place-1-top
place-2     6c5dce2     placement    +36.5      0          --      --        --     2,143.7 top     top placed within 5% of the period
route-1     c08b4ac     final        +29.0      0          +17.3   19 edges  0      5,808.6 engine  engine routed; whole sign-off fails only on record
route-1     c08b4ac     final        +6.6       0          +14.9   11 edges  0      2,571 top       top routed; tree left -124.9 ps, route repair closed it
scan-1      03d483d     final        +48.1      0          +12.8   --        0      -- engine       eight chains of 876 to 877 flops
scan-1      03d483d     final        +113.1     0          +16.8   --        0      -- top          four top chains; scan pins on the south edge
clock-1     3de459b     final        +63.7      0          +17.1   --        0      -- engine       tree on extracted estimates, ICGx4 gates
clock-1     3de459b     final        +55.3      0          +18.4   --        0      -- top          trunks on M6-M7, SLVT 5.69%; flat skew 106.2 ps
ir-1        0772c83     final        +31.8      0          +12.6   22 edges  0      2,573 top       grid of 0772c83 on the 15a9206 netlist; IR 0.70%
route-2     28eda69     final        +53.9      0          +16.8   --        0      5,560.0 engine  placement keeps no repair buffers; skew bound 20 ps
route-2     28eda69     final        +34.8      0          +17.3   --        0      -- top          flat skew 103.6 ps (flow parasitics)
route-3     0772c83     final        -47.9      -1,405.3   +17.6   --        0      2,599.1 top     denser grid moved the reorder select path
route-4     3ab16f4     final        +10.1      0          +10.1   4 edges   0      2,599.1 top     34 SLVT swaps on the routes close setup
route-4     3ab16f4     final        +53.9      0          +16.8   32 edges  0      5,560.0 engine  unchanged; engine whole sign-off PASS
route-5     284272f     final        +36.6      0          +8.7    4 edges   0      2,599.1 top     swap stage aims at 40 ps; 110 SLVT swaps
signoff-2   3991ff6     sign-off     +53.3      0          +12.4   32 edges  0      5,560.0 engine  SIGNOFF PASS from a clean checkout
signoff-2   3991ff6     sign-off     +19.8      0          +8.3    4 edges   0      2,599.1 top     SIGNOFF PASS; flat skew 112.7 ps (miss)
signoff-2   3991ff6     sign-off     --         --         --      --        --     -- top          skew 112.7 = 44.6 derate + 68.1 raw
hub-3       76746e2     final        +25.6      0          +13.0   --        0      2,541.9 top     gate copies a band; flat skew 92.6 ps (flow)
signoff-3   8250a73     sign-off     +53.3      0          +12.4   --        0      5,560.0 engine  SIGNOFF PASS from a clean checkout
signoff-3   8250a73     sign-off     +12.0      0          +13.0   --        0      2,541.9 top     SIGNOFF PASS; flat skew 94.1 ps = 41.9 + 52.2
signoff-4   4698c28     sign-off     +57.6      0          +14.1   --        0      5,203.7 engine  SIGNOFF PASS; 32,033 cells, 36.5 mW
signoff-4   4698c28     sign-off     +35.6      0          +13.3   --        0      2,499.7 top     SIGNOFF PASS; 15,885 cells, 161.3 mW, skew 85.7 ps
signoff-5   c6a6891     sign-off     +57.8      0          +14.1   --        0      5,203.8 engine  SIGNOFF PASS, --release PASS; 63.4 mW share run
signoff-5   c6a6891     sign-off     +38.5      0          +14.3   --        0      2,618.3 top     SIGNOFF PASS; 16,536 cells, 269.3 mW, skew 80.6 ps
signoff-6   e6e1261     sign-off     +46.9      0          +12.8   --        0      5,367.0 engine  SIGNOFF PASS; base of 1.3, 340 spares, 63.8 mW
signoff-6   e6e1261     sign-off     +34.6      0          +14.5   --        0      2,458.7 top     SIGNOFF PASS; base of 1.3, 425 spares, 271.4 mW
signoff-7   a119e6f     sign-off     +46.9      0          +12.8   --        0      5,367.0 engine  SIGNOFF PASS, --release PASS; 63.8 mW
signoff-7   a119e6f     sign-off     +34.7      0          +14.5   --        0      2,458.7 top     SIGNOFF PASS after the ECO; frozen base
grade-1     3ce27b7     final        +55.8      0          +13.8   --        0      5,388.2 engine  first build at 909 ps, 36,545 cells
grade-1     3ce27b7     final        -22.8      -135.9     +13.4   --        0      2,435.3 top     13 ends fail at 909 ps, see release-1.4
grade-2     fc17ea7     final        +22.6      0          +17.5   --        0      5,305.9 engine  repair by sizing and swaps, 33,268 cells
grade-2     fc17ea7     final        +19.5      0          +14.7   --        0      2,645.3 top     chain start registered, one-hot select
signoff-8   5df7c1d     sign-off     +21.8      0          +17.5   --        0      5,305.9 engine  SIGNOFF PASS, --release PASS; 68.1 mW
signoff-8   5df7c1d     sign-off     +21.8      0          +14.7   --        0      2,645.3 top     SIGNOFF PASS, --release PASS; 288.9 mW
reroll-1    5df7c1d     final        +3.0       0          +13.6   --        0      2,534.7 top     one group more before placement re-rolls it
ports-1     67f384a     sign-off     +29.5      0          --      --        --     -- top          5df7c1d's layout, budgets from the mean
spares-1    60f605a     final        +21.7      0          +15.1   --        0      2,478.7 top     groups after global placement, 26 groups
guide-1     60f605a     final        +20.4      0          +13.9   --        0      2,671.7 top     synchronizer guided: 742 cells more, left out
grade-3     6dada30     final        +52.0      0          +15.1   --        0      5,295.9 engine  budgets from the mean, routed hold unpadded
grade-3     6dada30     final        +19.8      0          +15.4   --        0      2,547.3 top     top probe passes on this layout
signoff-9   94ec7c4     sign-off     +51.9      0          +15.1   --        0      5,295.9 engine  SIGNOFF PASS, --release PASS; 68.2 mW
signoff-9   94ec7c4     sign-off     +19.8      0          +15.4   --        0      2,547.3 top     SIGNOFF PASS, --release PASS; spare reach met
wide-1      8ac6fe4     final        +56.6      0          +13.4   9 edges   0      5,267.2 engine  derivative at the base's weights; spills at corners
wide-2      59deb9f     final        +32.4      0          +15.2   6 edges   0      5,243.9 engine  derivative's columns; IR 0.62%, slews met
wide-2      59deb9f     final        +20.3      0          +14.0   --        0      2,757.5 top     reset synchronizer in a box at the channel mouth
signoff-10  c1207c4     sign-off     +51.9      0          +15.1   --        0      5,295.9 engine  base: layouts of 1.4.1; power and IR stopped (tool)
signoff-10  c1207c4     sign-off     +19.8      0          +15.4   --        0      2,547.3 top     base: levels open on the engine's tool rows
signoff-11  59deb9f     sign-off     +32.4      0          +15.2   --        0      5,243.9 engine  derivative SIGNOFF PASS, --release PASS; 62.8 mW
signoff-11  59deb9f     sign-off     +20.3      0          +14.0   --        0      2,757.5 top     derivative SIGNOFF PASS; spare reach 65.5 um
mend-1      98485d3     final        +20.1      0          +15.7   --        0      2,535.0 top     base on the mended RTL; spare reach 74.1 um
mend-1      98485d3     final        +20.8      0          +11.9   --        0      2,526.7 top     derivative on the mended RTL; reach 60.1 um
mend-2      98485d3     final        +10.3      0          +15.1   --        0      -- top          base, group at (212, 44): reset path to llr_ready
mend-3      98485d3     final        -7.0       -7.0       +15.5   --        0      2,548.2 top     base, group at (220, 40): the same path misses
mend-4      98485d3     final        -166.4     -166.4     +13.5   --        0      -- top          derivative, group (540, 250) to (530, 236): dropped
mend-5      2539048     final        +21.9      0          +14.6   --        0      2,582.2 top     base: synchronizer box and group (212, 44); kept
mend-5      2539048     final        +23.5      0          +13.7   --        0      2,501.4 top     derivative: group east of the SRAM at y 196; kept
signoff-12  e902117     sign-off     +51.9      0          +15.1   --        0      5,295.9 engine  base: 1.4.1's engine; power and IR stopped (tool)
signoff-12  e902117     sign-off     +21.8      0          +14.6   --        0      2,582.2 top     base on the mended RTL; levels open (tool)
signoff-13  e902117     sign-off     +32.4      0          +15.2   --        0      5,243.9 engine  derivative SIGNOFF PASS, --release PASS; 62.8 mW
signoff-13  e902117     sign-off     +23.6      0          +13.7   --        0      2,501.4 top     derivative SIGNOFF PASS; spare reach 56.0 um
signoff-14  78febae     sign-off     +51.9      0          +15.1   --        0      5,295.9 engine  base SIGNOFF PASS, --release PASS; 68.2 mW
signoff-14  78febae     sign-off     +21.8      0          +14.6   --        0      2,582.2 top     base SIGNOFF PASS, --release PASS; 289.2 mW
==========  ==========  ===========  =========  =========  ======  ========  =====  ==============  =========================================

Records
-------

* ``sizing.rst``: the first synthesis and the choice of LANES.
* ``row-order.rst``: the code script's finding on the order of rows.
* ``place-1-top.rst``: the reset path at the top's first placement.
* ``signoff-1.rst``: the first whole sign-off runs of both routed levels.
* ``cells.rst``: the cell counts of both levels by kind and stage.
* ``channels.rst``: the signals in the channels between the engines.
* ``ir-top.rst``: the top's static IR drop and its grid over the engines.
* ``clock-top.rst``: the clock trees of the top and the engine.
* ``signoff-2.rst``: the sign-off of both levels from a clean checkout.
* ``release-1.0.rst``: the release runs of version 1.0.
* ``clock-split-1.0.rst``: the flat clock skew of release 1.0 split into
  derate and raw spread, by group of sinks.
* ``clock-distribution.rst``: the clock distributions tried on the top.
* ``clock-split-1.1.rst``: the same split for release 1.1.
* ``release-1.1.rst``: the release runs of version 1.1.
* ``cells-power-1.1.rst``: cells and power of release 1.1 by kind and group.
* ``recovery-1.2.rst``: the engine and top designs of the recovery for
  release 1.2.
* ``release-1.2.rst``: the release runs of version 1.2.
* ``budgets-1.2.1.rst``: the engine port hold budgets from flat timing of
  release 1.2, their hold buffers, and the clock insertion split.
* ``release-1.2.1.rst``: the release runs of version 1.2.1.
* ``correlation-1.2.1.rst``: the flow's slack against sign-off's at the 20
  worst endpoints of each level, before and after the flow times on
  sign-off's extraction.
* ``release-1.3.rst``: the base with spare cells and the metal-only ECO of
  version 1.3, and its release runs.
* ``correlation-1.3.rst``: the flow against sign-off on the release 1.3
  layouts.
* ``release-1.4.rst``: the 1.1 GHz grade, its paths at 909 ps before and
  after, the engine's repair probe, and its release runs.
* ``release-1.4.1.rst``: the port budgets read from the mean, the top's
  spare groups after global placement with its probe, the spare reach, and
  the release runs of version 1.4.1.
* ``release-1.5.rst``: the wide-bank derivative beside the unchanged base,
  its floorplan and top, the base against the derivative, and the release
  runs of version 1.5.
* ``release-1.5.1.rst``: the restart and APB defects of the top's RTL, the
  tops laid out again, and the release runs of version 1.5.1.
