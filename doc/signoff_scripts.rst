Sign-off scripts
================

The sign-off command judges most of the specification's limits. A few
targets of the section Budgets and of the section Floorplan of the design
specification lie outside what it measures, and the project measures these
with scripts of its own in ``scripts/signoff/``. Each script prints what it
checks and its figures, and exits 0 only when every limit is met. It exits 1
on a miss and 2 when an input is missing or cannot be read. A crash of the
timer or a time-out also ends the run with a code other than 0.

Measurements
------------

The timing scripts are Tcl in OpenSTA's commands. They read the cells of one
corner, the final netlists, the extracted parasitics of the sign-off runs and
the constraints of one mode, with the clocks propagated. At the top they link
the top's netlist with the engine's and read the engine's parasitics once for
each of ``u_engine0`` to ``u_engine3``, so that the whole block is timed flat.
The other scripts are Python and read the final DEF or netlist. From release
1.3 the top's final layout is its layout after the metal-only change
(``build/canberra_fec/eco/7_eco``), so the scripts that read a DEF or netlist
take that one for the top, and the engine's final one.

===================  ==========================================  ======================
Script               Measure                                     Limit
===================  ==========================================  ======================
``clock_slew``       slew at every clock tree pin                60 ps
``clock_insertion``  flat clock insertion and skew at SS and FF  590 ps and 100 ps
``flat_timing``      flat setup and hold at SS and FF            no negative slack
``slvt_share``       SLVT cells over all standard cells          25% at each level
``clock_layers``     clock wire by layer, trunk layers           none below M5 (engine)
                                                                 or M6 (top)
``utilization``      utilization, channels between engines       12 um a channel
``ir_share``         sum of both levels' static IR drop          2%
===================  ==========================================  ======================

Two more checks of release 1.3 stand beside these in ``make signoff``.
``scripts/eco/check_metal_only.py`` compares the top after its metal-only
change with its base: the cells of both DEFs by name, master, place and
orientation, the top's pins, every GDS layer below M1 by XOR, the engine's
GDS and the top's abstract. ``scripts/records/spare_reach.py`` measures on
each level's final DEF the distance from every register to the nearest
spare group, at most 35 um in the engine and 60 um at the top, and at the
top at least 80 spares within 50 um of the register block.

The clock slew script covers the buffers, inverters and clock gates of the
tree, any other cell that passes the clock on, and every register and macro
clock pin. It runs at SS, FF and TT in both modes, for the engine alone and
for the flat top. The flat timing script runs in both modes and also lists
the worst setup and hold paths that cross the engine boundary. The SLVT share
is taken from each level's final netlist, with tap, fill and decap cells and
macros left out.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is the late arrival of the rising clock at a sink, with the
corner's derates in. The script runs at SS, where the limits bind, and at FF,
where the same limits are judged on the fast corner's trees. The flat skew is
the largest difference, over every pair of sinks of one clock, between the
late arrival at one and the early arrival at the other, less the pessimism of
the branch that both share. It therefore holds the derate on every branch
that two sinks do not share, which is the part of the skew budget that the
levels do not hold on their own.

The script also prints the shares of the budget. For each engine it gives the
insertion at its ``clk`` pin against the top's share, the insertion below
that pin against the engine's share, and the spread of the late arrivals at
its sinks (30 ps). The insertion limit and both shares come from
``constraints/insertion_split.txt``, and the script cannot run without it. These shares are
printed as within or over budget and do not fail the script. The insertion at
each engine's ``clk`` pin at SS is written to
``build/scripts/engine_clock_pins.tsv`` for the blocks around the engines.
The tables of the FF run carry ``_FF`` in their names.

Clock trunks
~~~~~~~~~~~~

The script follows each clock from its port through buffers, inverters and
clock gates. A trunk net is a clock net whose loads are all buffer or
inverter inputs, so that it lies above the last buffer level. The script
prints the clock wire of trunk and leaf nets by layer and counts a miss for
every trunk net with any wire below its lowest assigned layer. Pin access on
the lower layers counts as such wire.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization counts standard cells, taps and macros over the core area, with
fill and decap cells left out. The script prints it against the planned
figure of the section Floorplan but does not judge it, since the
specification gives no limit for the final layout. The channels are the gaps
between engines that face each other across the horizontal and the vertical
channel.

Running the scripts
-------------------

``make signoff`` runs the sign-off command on the engine and then on the top,
and then the clock slew script. The other make targets are below.

=============================  ==================================================
Target                         Runs
=============================  ==================================================
``signoff-scripts``            every script, reporting each one's result
``signoff-clock-slew``         ``clock_slew`` for both levels, modes and corners
``signoff-clock-insertion``    ``clock_insertion`` on the flat top, SS and FF
``signoff-flat-timing``        ``flat_timing`` in both modes at SS and FF
``signoff-slvt-share``         ``slvt_share`` for both levels
``signoff-clock-layers``       ``clock_layers`` for both levels
``signoff-utilization``        ``utilization`` for both levels
``signoff-ir-share``           ``ir_share``
``signoff-scripts-selftest``   every self-test
=============================  ==================================================

``make clock-tree-table-canberra_fec`` (and its ``-FF`` twin) runs
``clock_tree_table``, which is no check: it writes every pin of the core
clock's tree with its parent and its derated and nominal arrivals, and
``make clock-split`` turns the two tables into the skew split record.

The timing scripts run in the router's timer where the make include of the
tools provides it, and in sta otherwise. The router's timer keeps clock
arrivals on hierarchical pins. In sta the insertion at an engine's ``clk`` pin
is taken at the first cells inside the engine, and the script says so.

The timing scripts need whole sign-off runs of both levels in
``build/signoff/fec_engine_full`` and ``build/signoff/canberra_fec_full``.
Before a session they check that each run's report names the final DEF that
is in the build now, and they stop if the layout has changed since the run.
The results and logs go to ``build/scripts/``.

=====================================================  =====================================
File in ``build/scripts/``                             Content
=====================================================  =====================================
``SCRIPT/LEVEL/MODE_CORNER.log``                       the timer's log of each session
``clock_slew/LEVEL/clock_slew_MODE_CORNER.tsv``        the slew at every clock pin
``clock_insertion/canberra_fec/clock_sinks.tsv``       early and late arrival at every sink
``engine_clock_pins.tsv``                              insertion at each engine's ``clk`` pin
``flat_timing/canberra_fec/*.tsv``                     the worst paths across the engine
                                                       boundary, with full reports beside
                                                       them
=====================================================  =====================================

Two other sources of parasitics serve before the sign-off runs exist. Both
take the netlist of the stage named by ``SIGNOFF_STAGE`` (``place``, ``cts``,
``route`` or ``final``, by default ``final``).

==========================  ===================================================
``SIGNOFF_PARASITICS``      Parasitics read
==========================  ===================================================
``extracted`` (default)     the sign-off runs' ``parasitics/CORNER.spef``, with
                            their ``layout/final.v``
``flow``                    the layout flow's own ``STAGE_CORNER.spef``, such as
                            ``6_final_SS.spef``, which must be newer than the DEF
``estimated``               estimates from the stage's DEF by the kit's wire
                            RC, made again when the DEF is newer
==========================  ===================================================

Before it times anything, a timing script prints each parasitics file that
it reads and the instance that the file annotates. It stops with exit 2
unless the file's header names the module of that instance, so that a top's
file read into an engine, or a file of another level, cannot pass. Every
line that the script prints after that ends with the kind of parasitics and
the files in brackets, for example
``[extracted parasitics canberra_fec_full/SS.spef fec_engine_full/SS.spef]``.
The tables and reports of the clock slew and flat timing scripts carry the
same words in their first line. Figures from the flow's parasitics or from
estimates are not sign-off figures.

Self-tests
----------

Each script was seen to fail on a bad input. ``make signoff-scripts-selftest``
runs the cases below, and fails unless every case ends as expected.

======================  ======================================================
Script                  Bad input
======================  ======================================================
timing scripts          a small two-level probe design written by
                        ``probe_design.py``, with four engines. The good probe
                        passes all three scripts. The bad one has a weak clock
                        buffer on a heavy net inside the engine, 45 buffers on
                        the top's clock trunk, one engine register behind 12
                        more buffers, and 240 inverters on a path into the
                        engine, and each timing script fails on it. The flat
                        timing script is also run on the good probe with the
                        top's parasitics read into the engines, and must stop
                        with exit 2.
``slvt_share``          a netlist with 26% SLVT cells, and one with a cell
                        outside the kit
``clock_layers``        a routed DEF whose trunk net has wire on M3
``utilization``         a small top DEF with four engines and a vertical
                        channel 13 um wide
``ir_share``            reports whose drops add up to 2.1%, and a report of a
                        layout that has changed since
``fresh_run``           a layout changed after its sign-off run
======================  ======================================================
