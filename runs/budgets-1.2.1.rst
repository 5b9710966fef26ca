Engine port hold budgets for release 1.2.1
==========================================

Each ``fec_engine`` is timed on its own against port budgets that count from
the mean clock arrival at its registers. Release 1.2 set the functional
inputs' minimum delay to 0 ps from the top's measured arrivals. The scan
inputs and every output still carried -40 ps, a figure derived from the
derate spread of release 1.1. This record measures the top's arrivals at the
scan inputs and the top's hold requirements at every output, flat on the
release 1.2 layouts, weighs new budgets against them, and counts what each
costs. It also gives the clock insertion split its new shares.

Measurement
-----------

``make port-budgets PORT_BUDGETS_BUILD=<release 1.2 build>`` times the
release 1.2 layouts flat in sta, one session a corner. Each session reads
sign-off's netlists and extracted parasitics of both levels (run signoff-4),
the engine's for each of ``u_engine0`` to ``u_engine3``, with the cell
libraries that sign-off timed the top with, and the top's functional
constraints. The engine's mean clock arrival is the mean, over its 7,013
registers, of the arrival midway between early and late, as the budgets
count it. An input's figure is the earliest arrival of core_clk's data at
the top's driver of the pin. An output's figure is the latest time at which
it may change with every capture at the top still meeting hold. Each hold
path from the pin gives its arrival at the top's first load less its slack,
and the figure is the largest of these. It is timed without credit for the
clock path that the engine and the top share, and the credited column gives
it with that credit. Taken at the engine's own driver or loads instead, the
figures of a pin move by up to 12 ps, always to a looser value.

Mean clock arrival at the engine registers, in ps from the top's ``clk``:

=========  =====  =====
Engine     SS     FF
=========  =====  =====
u_engine0  458.0  307.3
u_engine1  456.1  305.5
u_engine2  457.9  307.2
u_engine3  456.1  305.4
=========  =====  =====

Figures in ps from the engine's mean clock arrival, worst over the four
engines (``build/records/port_budgets/port_budgets.rst``):

=============================  ======  ====  ========  ========  =========================
Group                          Corner  Pins  Figure    Credited  Worst pin
=============================  ======  ====  ========  ========  =========================
``in_ready``, latest change    SS      4     -205.8    -243.1    ``u_engine0/in_ready``
``in_ready``, latest change    FF      4     -119.7    -136.1    ``u_engine0/in_ready``
``out_data``, ``out_valid``    SS      260   +69.0     +31.8     ``u_engine3/out_data[49]``
``out_data``, ``out_valid``    FF      260   +28.4     +12.1     ``u_engine3/out_data[6]``
``mon_*``, latest change       SS      92    +53.2     +15.9     ``u_engine1/mon_corrected[9]``
``mon_*``, latest change       FF      92    +12.0     -4.4      ``u_engine1/mon_corrected[9]``
``scan_out``, latest change    SS      32    -83.0     -83.0     ``u_engine3/scan_out[1]``
``scan_out``, latest change    FF      32    -34.5     -34.5     ``u_engine3/scan_out[1]``
``scan_in``, earliest arrival  SS      32    -10.1     --        ``u_engine3/scan_in[2]``
``scan_in``, earliest arrival  FF      32    -3.4      --        ``u_engine2/scan_in[0]``
``scan_en``, earliest arrival  SS      4     +260.4    --        ``u_engine3/scan_en``
``scan_en``, earliest arrival  FF      4     +135.2    --        ``u_engine3/scan_en``
=============================  ======  ====  ========  ========  =========================

The top's captures of ``out_data`` sit in ``u_reorder``, clocked through the
north band's delay cells. On the path read at ``u_engine1/out_data[46]`` the
capture clock arrives 13.4 ps (FF) after that engine's mean, behind a hold
buffer of the top at the pin. The scan inputs reach the engines 10.1 ps
(SS) and 3.4 ps (FF) before the mean, where release 1.1's timing gave 59 ps
and 27 ps. The functional constraints hold ``scan_en`` at 0, so its arrival
was taken with that case removed, after every other figure.

Budgets
-------

Release 1.2.1 keeps -40 ps on the scan inputs and every output. Each figure
with the shared clock path credited, as flat timing reads the block, leaves
it at least 8 ps: ``out_data`` needs the engine to hold 31.8 ps (SS) and
12.1 ps (FF) after its mean, and the scan inputs arrive no earlier than
10.1 ps before it. Without that credit, ``out_data`` at SS (+69.0 ps) and
``mon_*`` at SS (+53.2 ps) lie beyond -40 ps, and flat timing, which gives
the credit, held the boundary with +108.5 ps at SS in release 1.2. Every set
of budgets built from the figures below moved the engine's tree and added
269 to 643 cells, where the port hold buffers that it saves are 55 to 70, so
none is taken into the release, which must not add cells. The tables stay as
the derivation of the budgets that a later release can take together with a
tree that does not move with them.

The set derived from the uncredited figures follows.

A minimum input delay is the earliest arrival, so a budget must lie below
the figure. A minimum output delay holds the output until the clock less
that delay, so a budget must lie below minus the figure. Each budget keeps at
least 6 ps, which hold inside a block reads worse flat than alone. The SS
figures of ``out_data`` and ``mon_*`` are about 40 ps larger than the FF ones,
so the budgets follow the corner, as the long-life set-up does for the
derates. A single SS figure at FF, where the flow repairs hold, was tried in
run B2 below. Where the figure leaves room on the positive side, the budget
stays at 0 ps, as for the functional inputs.

==============================  ======  ======  ======  =========================================
Ports                           Old     SS      FF      Margin at SS, FF (ps)
==============================  ======  ======  ======  =========================================
functional inputs               0       0       0       unchanged
``scan_in``, ``scan_en``        -40     -20     -10     9.9, 6.6 (``scan_en`` times no path)
``in_ready``                    -40     0       0       205.8, 119.7
``out_data``, ``out_valid``     -40     -75     -35     6.0, 6.6
``mon_*``                       -40     -60     -20     6.8, 8.0
``scan_out``                    -40     0       0       83.0, 34.5
==============================  ======  ======  ======  =========================================

Set this way, ``signoff/fec_engine.toml`` would hold the FF budgets in its
``[[timing.port]]`` entries, since the SDC's minimum must lie at or below
them at every corner.

Hold buffers
------------

Each run rebuilt the engine from synthesis in the worktree with
``make final-fec_engine LAYOUT_THREADS=4`` and counted it with
``make cell-kinds``. Setup and hold come from the flow's final reports.
Hold buffers are split by the sinks that they reach.

====  ==================================  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Run   Budgets                             Cells   Scan   SRAM   Data   Ports  Mixed  All    SS     SS     FF
                                                  in                                        setup  hold   hold
====  ==================================  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
B0    release 1.2, -40 ps                 32,033  208    681    788    17     210    1,904  +58.8  +23.5  +14.4
B1    the budgets above                   32,423  154    1,135  1,043  1      121    2,454  +50.8  +32.1  +15.8
B2    B1 with the SS budgets at FF        32,676  161    1,141  1,259  40     126    2,727  +33.6  +28.9  +16.7
B3    B2 with the credited figures        32,382  151    1,133  1,043  1      100    2,428  +56.6  +30.6  +15.5
B4    B0 with scan inputs at -20 ps       32,302  153    1,045  1,036  9      98     2,341  +46.8  +30.6  +15.5
B5    B1 with scan inputs at -40 ps       32,499  192    730    752    7      235    1,916  +56.4  +26.7  +13.7
B6    B0 with ``in_ready`` at -39 ps      32,033  208    681    788    17     210    1,904  +58.8  +23.5  +14.4
====  ==================================  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

B3 used -40 ps on ``out_data`` and -25 ps on ``mon_*`` at both corners, from
the credited SS figures. The port buffers themselves fall as expected. From
B0 to B1 the hold buffers that reach scan inputs alone go from 208 to 154 and
those that reach output ports alone from 17 to 1.

The budgets above add 390 cells to the engine, against a release that must
not add any. The port buffers are not the cause. B6 reproduces B0 to the cell, so
the flow is repeatable, but every run that moves a budget by more leaves
B0's outcome at the tree stage. The tree builder spends skew on timing, and
B1's tree differs from B0's (453 against 444 buffers). Which paths moved it
was not traced. B0's tree left 5 setup failures, and the setup repair
rebuilt logic:

::

    B0  setup  worst -19.3 ps, total -64.2 ps, 5 ends failing
        [INFO RSZ-0059] Removed 544 buffers.
        [INFO RSZ-0040] Inserted 777 buffers.
        [INFO RSZ-9903] Rebuilt 35 cones of logic
    B1  setup  worst -44.8 ps, total -648.5 ps, 47 ends failing
        [INFO RSZ-0051] Resized 4008 instances: 1296 up, 0 up match, 2368 down, 344 VT

B1's repair sized cells only. Its final engine has 807 fewer timing repair
cells than B0, 575 more slew and fanout buffers, and 550 more hold buffers,
454 of them at the SRAM inputs. At the tree stage the SRAM clock pins
arrive 273.2 to 285.5 ps late at SS in B1, across the registers' whole
window, and 277.7 to 283.7 ps in B0, early in the registers' 275.7 to
291.1 ps, so the SRAMs' 50 ps of hold takes more buffers in B1. The scan
budget alone (B4) and the output budgets alone (B5) each leave B0's outcome
too, B4 much like B1 and B5 with another rebuild at the tree stage (1,715
timing repair cells).

Flat check
----------

B1's engine went through ``signoff run signoff/fec_engine.toml --only
parasitics,slack,sdc`` (run h_budget_engine), which passed with +47.5 ps of
setup at SS and +17.1 ps of hold at FF. Its sign-off netlist and parasitics
were then timed flat with the release 1.2 top by the flat timing script in
the router's timer, in both modes. The boundary column gives release 1.2's
own flat timing beside it, and the worst hold of the whole block lies at the
top's own flops in both.

=====  ======  ===========  ===================  ====================================
Mode   Corner  Hold (ps)    Boundary hold (ps)   Worst boundary path
=====  ======  ===========  ===================  ====================================
func   SS      +27.0        +65.5 (1.2: +108.5)  ``scan_in[22]`` to ``u_engine2``
func   FF      +13.3        +36.7 (1.2: +57.7)   ``u_engine1`` ``out_data[18]``
shift  SS      +27.0        +65.5 (1.2: +108.5)  ``scan_in[22]`` to ``u_engine2``
shift  FF      +13.3        +36.7 (1.2: +57.7)   ``u_engine1`` ``out_data[18]``
=====  ======  ===========  ===================  ====================================

Insertion split
---------------

The limit of 590 ps and the two shares now come from one file,
``constraints/insertion_split.txt``, which the flat insertion script, the
hand-off insertion script and the integration notes read. Each fails when
the file is missing or malformed. The engine's share rises from 270 to
330 ps, 21 ps over its deepest sink of 308.6 ps at SS. The top's share falls
from 280 to 240 ps, 30 ps over its 210.2 ps to the engine pins, since the
top's path follows the trunk along the channels and moves with its
floorplan. The other 20 ps are spare. The figures are those of run
signoff-4. The integration notes, written again from the release 1.2 tables,
now read "within the 330 ps" for the engine and "inside the 240 ps" for the
top.

What failed or went unchecked
-----------------------------

- The derived budgets add 390 cells to the engine (B1 against B0), for the
  reasons above. No budget set that was tried keeps B0's 32,033, so release
  1.2.1 keeps -40 ps, whose cost is B0's: 208 hold buffers that reach scan
  inputs alone and 17 that reach output ports alone.
- Only one run was made of each set, so the spread of the tree's outcome
  is not known beyond these seven runs.
- The top was not rebuilt on B1's engine views, and no whole sign-off was
  run. Flat timing paired B1's engine with the release 1.2 top.
- The output figures take no credit for the shared clock path, as the
  budgets are defined. With the credit (B3) the cell count was within
  41 cells of B1.
- ``scan_en``'s budget acts on no path, because both modes hold it constant.
