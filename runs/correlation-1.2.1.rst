Flow and sign-off correlation for release 1.2.1
===============================================

The flow of release 1.2 read the top's setup at +53.5 ps where sign-off read
+35.6 ps on the same layout, and its vt swap stage kept 50 ps in hand to
cover the gap. This record finds the two causes, gives the fix, and compares
the flow's slack with sign-off's at the 20 worst endpoints of each level at
SS (setup) and FF (hold), before and after the fix.

Cause
-----

The flow and sign-off time the same layout with the same timer, libraries
and constraints. Two steps differ.

The router extracts its own parasitics. On the top of release 1.2 its
extraction read 51.19 pF of capacitance in all, with more of it to ground
and less as coupling, where sign-off's extraction reads 48.37 pF, and it
builds other resistor trees on the same wires. The cut resistances are not
the cause: sign-off sets the platform's values, and the router's extraction
gave the same file with and without them, and with each of its extraction
versions and neighbour reaches. Timed in the router with sign-off's
parasitics, the top's worst path read +35.6 ps, the same as sign-off, and
with the router's own, +46.2 ps.

The flow read the constraints before the parasitics. The port budgets count
from a reference register whose clock arrival is nearest the mean, which the
helper of the constraints picks when the constraints are read. Read before
the wires, it picked ``u_stager.capture0[106]`` instead of
``u_reorder.word[37]``, whose arrival with the wires lies 7.3 ps from the
mean. The top's worst path is the input ``llr_valid`` to the clock gate of
``u_regs``, so its slack took all of that. Read in this order with the
router's parasitics, the worst path gave the flow's +53.5 ps exactly.

Fix
---

The routed stages now read parasitics that ``flow/extract.tcl`` extracts
from the DEF of the stage before, in openroad, as sign-off extracts them.
The file equals sign-off's in capacitance and resistance, net by net, and
takes 20 s for the top. The hold repair on the routes, the threshold swaps
and the final timing read these parasitics before the constraints, and the
engine's timing views are written from them. The stages before routing are
unchanged: reading the constraints there after estimating the wires was
tried, and it added 355 cells at the engine's tree stage and about 400 in
the engine in all, with no effect at sign-off.

The routed setup stage now repairs with sizes and buffers, and routes the
changes, what the threshold swaps leave under its margin. Its stamps include
the extraction.

Result on the release 1.2 layouts
---------------------------------

``make flow-correlation CORRELATION_BUILD=<release 1.2 build>`` times each
level's final database in the router at sign-off's 20 worst endpoints of
run signoff-4, once as the flow of release 1.2 did (its own extraction, the
constraints first) and once as the flow does now. The largest gap to
sign-off over those endpoints, in ps:

=============  ======  =======  ======
Level          Corner  Before   After
=============  ======  =======  ======
fec_engine     SS      4.5      1.0
fec_engine     FF      2.7      0.3
canberra_fec   SS      22.3     0.6
canberra_fec   FF      0.9      0.0
=============  ======  =======  ======

On the top's worst path the data arrive 6.6 ps later after the fix, since
the reference register moves, and the clock gate's setup time reads 13.7 ps
longer, since sign-off's parasitics give its enable a rising edge as the
worst. What is left on the 80 endpoints is 1.0 ps at most, from the
estimates of nets that the repair touches in the timing session.

One gap stays outside these endpoints. At the engine's FF corner the flow
and sign-off pick two reference registers whose clock midpoints agree within
0.002 ps, ``u_app.captured0[67]`` in the router and
``u_schedule.line_edge[6][2]`` in sign-off, but whose late arrivals lie
17 ps apart. The engine's output hold paths then read 17 ps worse in the
flow than in sign-off (``scan_out[1]``: +14.5 ps against +31.8 ps), so the
flow's hold repair on the routes is pessimistic there. The helper of the
constraints picks by the midpoint in both tools, and the tie is not the
project's to break. No register endpoint is affected.

The flow also reads output ports against a reference register otherwise than
sign-off does. For setup at ``llr_ready`` the router takes the early clock
arrival at its reference register with credit for the common clock path,
and sign-off takes the late arrival at its own reference register. On the
release 1.2.1 top the flow reads +23.0 ps there and sign-off +84.8 ps, so the
flow's worst setup of the top (+23.0 ps) lies 15.5 ps under sign-off's
(+38.5 ps, at the clock gate of ``u_regs``). The flow is pessimistic on
these paths, and none of them is among sign-off's 20 worst. It was not
mended, since it lies in how the timers treat a reference pin.

Cells on the output paths
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 asked whether this pessimism adds cells. The worst setup path of
each of the top's 104 outputs was traced in the final netlist of release
1.2.1 (run signoff-5), and each cell was traced to the stage that made it by
its presence in the synthesis netlist and in each stage's DEF. The stages
from the tree stage on were run again on a scratch copy of the release
placement with report lines added, which gave the same reports and a
byte-identical final netlist, and sign-off's reading was rebuilt there as
the flow's data arrival against the late clock arrival at the reference
register (within 0.2 ps of sign-off at the final database).

The pessimism leaves no cell on these paths. The 104 paths hold 396 cells,
75 from synthesis. Of the 321 that the flow put in, 273 come from the
placement stages, which time on ideal clocks where no reference pin applies,
42 from the tree stage (35 of them its port buffers), and 6 from the repair
on the global routes. Only ``dec_valid`` stood under a setup margin in the
flow's reading and over it in sign-off's. The tree stage's repair took it at
-44.8 ps against its 10 ps margin, where sign-off's reading gives +15.6 ps,
and built six cells into the path. The repair on the global routes took all
six out again and left two buffers one size larger (0.23 um2 of the top's
2,618.3 um2). No hold-repair cell lies in the fan-in of any output.

=======================  ======  ==================  ==================
Setup repair             Margin  Worst output, flow  Sign-off's reading
=======================  ======  ==================  ==================
Tree (``llr_ready``)     10 ps   -122.9 ps           -62.5 ps
Tree (``dec_valid``)     10 ps   -44.8 ps            +15.6 ps
Global routes            10 ps   +21.6 ps            +46.1 ps
Extracted routes         20 ps   +23.0 ps            +85.0 ps
=======================  ======  ==================  ==================

So the pessimism is not mended in the flow. A mend was tried on the scratch
copy, which restates each late output budget with a reference pin from the
late arrival at that register in the routed setup stage and the final
timing only. It left the layout byte-identical and brought all 104 outputs
within 0.5 ps of sign-off. It was not adopted, since it saves no cell, it
was not run on the engine, and its error paths (an empty or infinite
arrival, an edge-specific budget) were not tested.

Result on the release 1.2.1 layouts
-----------------------------------

The same comparison on the layouts of release 1.2.1 (run signoff-5), whose
flow already timed on sign-off's extraction, in ps:

=============  ======  =======  ======
Level          Corner  Before   After
=============  ======  =======  ======
fec_engine     SS      4.3      0.8
fec_engine     FF      2.2      0.5
canberra_fec   SS      21.7     0.3
canberra_fec   FF      0.8      0.0
=============  ======  =======  ======

Margins
-------

The margins of the flow are set from what is left, each with its reason in
the settings of the level.

==========================  ========  ========  ==========================================
Setting                     Before    After     Reason
==========================  ========  ========  ==========================================
``vt_swap_margin`` (top)    50 ps     20 ps     the top's 10 ps target with 10 ps for the
                                                routed repair after the swaps, which times
                                                its new cells on estimated wires
``setup_eco_margin`` (top)  none      20 ps     the same; the routed repair is new
``eco_hold_margin``         5 ps      5 ps      the flow reads hold within 0.3 ps at FF;
                                                10 ps added 478 cells to each engine and
                                                moved no sign-off figure
``setup_margin``            10 ps     10 ps     unchanged: placement and global-route
                                                estimates, which routing then repairs
``hold_margin``             SS 10,    SS 10,    unchanged: placement estimates before
                            FF 20 ps  FF 20 ps  routing
``clock_max_skew`` (top)    30 ps     15 ps     see below
==========================  ========  ========  ==========================================

The engine's views, now written from sign-off's extraction, moved the top's
placement, and on it the tree builder, which spends skew on timing up to its
bound, put the monitor's gated registers 40 ps after the rest of the south
band. The top's own registers then arrived 497.2 to 541.0 ps late at SS, and
the flat skew read 101.7 ps against the 100 ps limit. With the bound at
15 ps the south band spans 17 ps, the top's registers arrive 490.8 to
514.5 ps late, and the top's setup reads +23.0 ps in the flow with no
threshold swap or routed repair needed. A bound of 20 ps left the band at
33 ps.

Path by path, release 1.2
-------------------------

The tables below are written by ``make flow-correlation`` for the release
1.2 layouts (``build/records/correlation/correlation.rst``) and copied here
unchanged. Gaps are the flow's slack less sign-off's.

fec_engine, SS
^^^^^^^^^^^^^^

The 20 worst endpoints of fec_engine, setup at SS, in ps. The largest gap to sign-off is 4.5 ps before and 1.0 ps after.

===============================================  ========  ======  ====  =====  ====
Endpoint                                         Sign-off  Before  Gap   After  Gap
===============================================  ========  ======  ====  =====  ====
``u_loader.g_entry[1].u_entry_gate.u_icg/ENA``   57.6      58.8    +1.2  57.2   -0.4
``u_loader.g_entry[0].u_entry_gate.u_icg/ENA``   63.7      63.8    +0.1  63.2   -0.5
``u_loader.g_channel[6].u_part_gate.u_icg/ENA``  65.5      66.2    +0.7  65.1   -0.4
``u_loader.g_channel[2].u_part_gate.u_icg/ENA``  72.6      74.6    +2.0  72.1   -0.5
``u_loader.g_channel[4].u_part_gate.u_icg/ENA``  74.0      77.6    +3.6  73.6   -0.4
``u_loader.g_channel[1].u_part_gate.u_icg/ENA``  75.6      77.1    +1.5  74.9   -0.7
``u_loader.word_count[5]$_SDFFE_PP0P_/D``        79.4      79.5    +0.1  78.5   -1.0
``u_loader.g_channel[5].u_part_gate.u_icg/ENA``  80.6      81.0    +0.5  79.9   -0.7
``u_loader.word_count[4]$_SDFFE_PP0P_/D``        81.7      81.6    -0.1  81.1   -0.5
``u_loader.g_channel[3].u_part_gate.u_icg/ENA``  82.3      82.7    +0.4  81.8   -0.5
``u_retire.u_wait_gate.u_icg/ENA``               84.1      82.8    -1.3  83.6   -0.5
``u_loader.g_channel[7].u_part_gate.u_icg/ENA``  95.3      95.5    +0.1  94.9   -0.5
``u_loader.even_pending[0]$_SDFFE_PP0P_/D``      99.9      100.8   +0.9  99.4   -0.5
``u_loader.sign_pending$_SDFFE_PP0P_/D``         100.3     100.5   +0.2  99.8   -0.5
``u_loader.word_count[2]$_SDFFE_PP0P_/D``        103.5     103.6   +0.1  103.0  -0.5
``u_loader.sign_group[2]$_DFFE_PP_/D``           105.7     104.9   -0.8  104.8  -0.9
``u_loader.sign_group[1]$_DFFE_PP_/D``           106.6     106.1   -0.5  105.7  -0.9
``u_loader.sign_group[0]$_DFFE_PP_/D``           106.8     105.8   -1.0  106.3  -0.5
``u_loader.g_channel[0].u_part_gate.u_icg/ENA``  107.0     111.5   +4.5  106.6  -0.4
``g_lane[5].u_lane.app_update[1]$_DFF_P_/SI``    108.7     110.4   +1.7  108.3  -0.4
===============================================  ========  ======  ====  =====  ====

Stages of the worst path to ``u_loader.g_entry[1].u_entry_gate.u_icg/ENA`` whose delays differ most, before and after, in ps:

==============================================  ======  =====  ======
Pin                                             Before  After  Change
==============================================  ======  =====  ======
``_28092_/Y``                                   24.1    25.0   +0.9
``_28113_/Y``                                   23.5    22.9   -0.5
``clock_repeater62495/Y``                       24.2    24.7   +0.5
``clkbuf_1_0__f_clk/Y``                         31.6    31.2   -0.4
``in_valid_port57959/Y``                        58.1    58.4   +0.3
``u_loader.g_entry[1].u_entry_gate.u_icg/CLK``  5.1     5.3    +0.2
==============================================  ======  =====  ======

Its data arrive at 988.0 ps before and 990.4 ps after, against a required time of 1046.8 and 1047.6 ps.

fec_engine, FF
^^^^^^^^^^^^^^

The 20 worst endpoints of fec_engine, hold at FF, in ps. The largest gap to sign-off is 2.7 ps before and 0.3 ps after.

==================================================  ========  ======  ====  =====  ====
Endpoint                                            Sign-off  Before  Gap   After  Gap
==================================================  ========  ======  ====  =====  ====
``g_lane[6].u_lane.old_message[2]$_DFF_P_/SI``      14.1      14.4    +0.4  14.1   +0.0
``u_loader.column_low[81]$_DFF_P_/D``               15.1      15.8    +0.7  15.3   +0.2
``u_loader.column_low[53]$_DFF_P_/D``               15.2      16.4    +1.3  15.4   +0.2
``u_loader.g_entry[0].held_odd[89]$_DFF_P_/D``      15.8      17.3    +1.5  16.0   +0.3
``u_loader.g_entry[0].held_even[105]$_DFF_P_/D``    15.9      17.1    +1.2  16.1   +0.2
``u_loader.g_channel[5].part[25]$_DFF_P_/SI``       16.3      17.4    +1.0  16.3   -0.0
``u_retire.waiting_data[12]$_DFF_P_/D``             16.4      18.2    +1.8  16.4   +0.0
``u_app.u_app1_hi.u_macro/wd_in[78]``               16.6      18.6    +2.0  16.6   -0.0
``u_loader.g_channel[4].part[20]$_DFF_P_/D``        16.8      18.8    +2.0  17.1   +0.2
``u_loader.g_channel[4].part[19]$_DFF_P_/D``        17.0      19.6    +2.7  17.2   +0.3
``u_retire.waiting_data[40]$_DFF_P_/D``             17.3      18.6    +1.3  17.3   +0.0
``u_app.captured1[130]$_DFF_P_/SI``                 17.3      18.1    +0.8  17.3   +0.0
``u_sign_memory.g_collect[0].part[10]$_DFF_P_/SI``  17.5      18.2    +0.7  17.4   -0.0
``u_loader.g_channel[3].part[4]$_DFF_P_/D``         17.5      19.7    +2.3  17.7   +0.3
``u_loader.g_entry[1].held_even[86]$_DFF_P_/D``     17.7      19.4    +1.7  18.0   +0.2
``u_loader.g_channel[5].part[7]$_DFF_P_/SI``        17.8      18.5    +0.6  17.8   -0.0
``u_app.u_app1_hi.u_macro/wd_in[87]``               17.9      19.4    +1.5  17.9   -0.0
``u_schedule.line_address[24][1]$_DFF_P_/SI``       18.0      18.6    +0.7  18.2   +0.2
``u_loader.column_low[74]$_DFF_P_/SI``              18.0      19.1    +1.1  18.0   +0.0
``u_sign_memory.u_sign.u_macro/wd_in[55]``          18.0      18.7    +0.7  17.9   -0.0
==================================================  ========  ======  ====  =====  ====

Stages of the worst path to ``g_lane[6].u_lane.old_message[2]$_DFF_P_/SI`` whose delays differ most, before and after, in ps:

==============================================  ======  =====  ======
Pin                                             Before  After  Change
==============================================  ======  =====  ======
``clkbuf_2_1_0_clk/Y``                          26.7    27.3   +0.6
``clock_repeater62495/Y``                       20.3    20.8   +0.5
``g_lane[6].u_lane.old_message[0]$_DFF_P_/QN``  29.2    28.8   -0.4
``clkbuf_1_0__f_clk/Y``                         26.4    26.1   -0.3
``clkbuf_2_3__f__08135_/Y``                     16.2    16.5   +0.3
``clkbuf_leaf_12__08135_/Y``                    15.1    14.9   -0.2
==============================================  ======  =====  ======

Its data arrive at 191.5 ps before and 192.0 ps after, against a required time of 177.0 and 177.9 ps.

canberra_fec, SS
^^^^^^^^^^^^^^^^

The 20 worst endpoints of canberra_fec, setup at SS, in ps. The largest gap to sign-off is 22.3 ps before and 0.6 ps after.

=======================================  ========  ======  =====  =====  ====
Endpoint                                 Sign-off  Before  Gap    After  Gap
=======================================  ========  ======  =====  =====  ====
``u_regs.u_active_gate.u_icg/ENA``       35.6      53.5    +17.9  35.6   -0.0
``u_stager.write_count[1]$_DFFE_PP_/D``  61.1      63.5    +2.3   60.7   -0.4
``u_stager.write_count[3]$_DFFE_PP_/D``  62.1      64.8    +2.6   61.5   -0.6
``u_engine0/scan_in[7]``                 66.2      82.0    +15.8  66.2   -0.1
``u_engine0/scan_in[0]``                 68.6      80.9    +12.3  68.5   -0.1
``u_reorder.u_output_gate.u_icg/ENA``    77.5      82.6    +5.1   77.3   -0.2
``u_engine0/scan_in[1]``                 80.2      97.8    +17.7  80.0   -0.2
``u_regs.commit_pending$_DFF_P_/D``      81.6      99.3    +17.7  81.3   -0.3
``u_stager.u_word_gate.u_icg/ENA``       81.7      85.5    +3.8   81.6   -0.1
``u_engine0/scan_in[6]``                 83.5      95.0    +11.6  83.4   -0.1
``u_stager.write_count[0]$_DFFE_PP_/D``  85.6      88.3    +2.7   85.1   -0.5
``u_stager.ready$_DFF_P_/D``             89.5      92.5    +3.0   89.3   -0.2
``u_engine1/scan_in[5]``                 92.5      98.1    +5.6   92.5   -0.0
``u_reorder.write_data[47]$_DFF_P_/D``   94.6      116.9   +22.3  94.3   -0.2
``u_reorder.write_data[14]$_DFF_P_/D``   96.0      107.5   +11.6  95.8   -0.2
``u_reorder.write_data[63]$_DFF_P_/D``   96.2      111.4   +15.2  96.2   +0.0
``u_reorder.write_data[1]$_DFF_P_/D``    96.4      111.2   +14.8  96.5   +0.1
``u_engine0/scan_in[5]``                 97.1      110.0   +12.9  97.0   -0.2
``u_reorder.write_data[16]$_DFF_P_/D``   97.6      117.6   +20.0  97.5   -0.1
``u_engine0/scan_in[4]``                 99.0      118.4   +19.4  98.9   -0.1
=======================================  ========  ======  =====  =====  ====

Stages of the worst path to ``u_regs.u_active_gate.u_icg/ENA`` whose delays differ most, before and after, in ps:

====================  ======  =====  ======
Pin                   Before  After  Change
====================  ======  =====  ======
``remap14603/Y``      24.7    19.7   -5.0
``remap14929/Y``      31.2    33.5   +2.3
``load_slew10954/Y``  28.1    26.1   -2.0
``rebuffer583/Y``     29.4    27.6   -1.9
``remap14604/Y``      10.4    12.2   +1.9
``clock_trunk_1/Y``   28.8    30.1   +1.3
====================  ======  =====  ======

Its data arrive at 1206.1 ps before and 1212.7 ps after, against a required time of 1259.6 and 1248.3 ps.

canberra_fec, FF
^^^^^^^^^^^^^^^^

The 20 worst endpoints of canberra_fec, hold at FF, in ps. The largest gap to sign-off is 0.9 ps before and 0.0 ps after.

==========================================================  ========  ======  ====  =====  ====
Endpoint                                                    Sign-off  Before  Gap   After  Gap
==========================================================  ========  ======  ====  =====  ====
``u_monitor.unsat_in[13]$_DFF_P_/SI``                       13.3      13.7    +0.4  13.3   +0.0
``u_reorder.write_data[10]$_DFF_P_/SI``                     13.4      14.2    +0.8  13.4   +0.0
``u_reorder.g_engine[1].capture[1]$_DFF_P_/SI``             13.4      14.3    +0.9  13.4   -0.0
``u_stager.in_data[6]$_DFF_P_/SI``                          14.0      14.2    +0.2  14.0   -0.0
``u_regs.access_rdata[7]$_DFFE_PP_/SI``                     14.0      14.9    +0.9  14.0   +0.0
``u_reorder.g_engine[1].capture[31]$_DFF_P_/SI``            14.2      14.4    +0.2  14.2   -0.0
``u_reorder.g_engine[1].capture[26]$_DFF_P_/SI``            14.3      15.1    +0.8  14.3   -0.0
``u_reorder.write_data[56]$_DFF_P_/SI``                     14.4      14.9    +0.6  14.4   +0.0
``u_reorder.g_engine[0].capture[57]$_DFF_P_/SI``            14.4      15.2    +0.8  14.4   +0.0
``u_reorder.write_data[11]$_DFF_P_/SI``                     14.9      15.3    +0.4  14.9   +0.0
``u_stager.in_data[15]$_DFF_P_/SI``                         15.1      15.4    +0.3  15.1   -0.0
``u_reorder.write_data[22]$_DFF_P_/SI``                     15.1      15.6    +0.5  15.1   -0.0
``u_reorder.write_data[39]$_DFF_P_/SI``                     15.2      15.5    +0.3  15.2   +0.0
``u_reorder.g_engine[1].capture[17]$_DFF_P_/SI``            15.3      15.8    +0.4  15.3   -0.0
``u_reorder.write_data[26]$_DFF_P_/SI``                     15.4      15.8    +0.4  15.4   -0.0
``u_stager.in_data[12]$_DFF_P_/SI``                         15.4      16.2    +0.8  15.4   -0.0
``u_reorder.write_data[46]$_DFF_P_/SI``                     15.5      15.8    +0.3  15.5   -0.0
``u_monitor.u_unsat_update.clear_address[7]$_DFFE_PP_/SI``  15.5      15.8    +0.3  15.5   -0.0
``u_stager.in_data[88]$_DFF_P_/SI``                         15.6      15.8    +0.1  15.6   +0.0
``u_reorder.write_data[28]$_DFF_P_/SI``                     15.6      16.4    +0.8  15.6   -0.0
==========================================================  ========  ======  ====  =====  ====

Stages of the worst path to ``u_monitor.unsat_in[13]$_DFF_P_/SI`` whose delays differ most, before and after, in ps:

=====================================  ======  =====  ======
Pin                                    Before  After  Change
=====================================  ======  =====  ======
``clock_trunk_1/Y``                    24.0    25.2   +1.2
``clock_south_repeater_1/Y``           20.1    21.1   +1.0
``clock_south_repeater_0/Y``           20.4    20.9   +0.5
``south_delay13994/Y``                 20.3    20.6   +0.3
``u_monitor.unsat_in[14]$_DFF_P_/QN``  30.8    30.5   -0.3
``clock_trunk_3/Y``                    23.0    23.3   +0.3
=====================================  ======  =====  ======

Its data arrive at 300.0 ps before and 301.9 ps after, against a required time of 286.3 and 288.6 ps.

Path by path, release 1.2.1
---------------------------

Written by ``make flow-correlation`` for the release 1.2.1 layouts and the
sign-off runs of run signoff-5, and copied here unchanged.

fec_engine, SS
^^^^^^^^^^^^^^

The 20 worst endpoints of fec_engine, setup at SS, in ps. The largest gap to sign-off is 4.3 ps before and 0.8 ps after.

===============================================  ========  ======  ====  =====  ====
Endpoint                                         Sign-off  Before  Gap   After  Gap
===============================================  ========  ======  ====  =====  ====
``u_loader.g_entry[1].u_entry_gate.u_icg/ENA``   57.8      58.9    +1.0  57.6   -0.2
``u_loader.g_entry[0].u_entry_gate.u_icg/ENA``   63.9      63.9    -0.1  63.6   -0.3
``u_loader.g_channel[6].u_part_gate.u_icg/ENA``  65.8      66.2    +0.5  65.5   -0.3
``u_loader.g_channel[2].u_part_gate.u_icg/ENA``  72.8      74.6    +1.8  72.5   -0.3
``u_loader.g_channel[4].u_part_gate.u_icg/ENA``  74.3      77.6    +3.4  74.0   -0.3
``u_loader.g_channel[1].u_part_gate.u_icg/ENA``  75.8      77.1    +1.3  75.3   -0.5
``u_loader.word_count[5]$_SDFFE_PP0P_/D``        79.6      79.5    -0.1  78.9   -0.8
``u_loader.g_channel[5].u_part_gate.u_icg/ENA``  80.8      81.1    +0.3  80.3   -0.5
``u_loader.word_count[4]$_SDFFE_PP0P_/D``        81.9      81.6    -0.2  81.5   -0.3
``u_loader.g_channel[3].u_part_gate.u_icg/ENA``  82.5      82.7    +0.2  82.2   -0.3
``u_retire.u_wait_gate.u_icg/ENA``               84.4      82.8    -1.6  84.1   -0.3
``u_loader.g_channel[7].u_part_gate.u_icg/ENA``  95.5      95.5    -0.1  95.3   -0.3
``u_loader.even_pending[0]$_SDFFE_PP0P_/D``      100.1     100.8   +0.7  99.8   -0.3
``u_loader.sign_pending$_SDFFE_PP0P_/D``         100.5     100.6   +0.0  100.2  -0.3
``u_loader.word_count[2]$_SDFFE_PP0P_/D``        103.7     103.6   -0.1  103.4  -0.3
``u_loader.sign_group[2]$_DFFE_PP_/D``           105.9     104.9   -0.9  105.2  -0.7
``u_loader.sign_group[1]$_DFFE_PP_/D``           106.8     106.1   -0.7  106.1  -0.7
``u_loader.sign_group[0]$_DFFE_PP_/D``           107.0     105.8   -1.2  106.7  -0.3
``u_loader.g_channel[0].u_part_gate.u_icg/ENA``  107.3     111.5   +4.3  107.0  -0.3
``g_lane[5].u_lane.app_update[1]$_DFF_P_/SI``    108.9     110.4   +1.5  108.7  -0.2
===============================================  ========  ======  ====  =====  ====

Stages of the worst path to ``u_loader.g_entry[1].u_entry_gate.u_icg/ENA`` whose delays differ most, before and after, in ps:

==============================================  ======  =====  ======
Pin                                             Before  After  Change
==============================================  ======  =====  ======
``_28092_/Y``                                   24.1    25.0   +0.9
``_28113_/Y``                                   23.5    22.9   -0.5
``clock_repeater62495/Y``                       24.2    24.7   +0.5
``clkbuf_1_0__f_clk/Y``                         31.6    31.2   -0.4
``in_valid_port57959/Y``                        58.1    58.4   +0.3
``u_loader.g_entry[1].u_entry_gate.u_icg/CLK``  5.1     5.3    +0.2
==============================================  ======  =====  ======

Its data arrive at 987.9 ps before and 990.0 ps after, against a required time of 1046.8 and 1047.6 ps.

fec_engine, FF
^^^^^^^^^^^^^^

The 20 worst endpoints of fec_engine, hold at FF, in ps. The largest gap to sign-off is 2.2 ps before and 0.5 ps after.

==================================================  ========  ======  ====  =====  ====
Endpoint                                            Sign-off  Before  Gap   After  Gap
==================================================  ========  ======  ====  =====  ====
``g_lane[6].u_lane.old_message[2]$_DFF_P_/SI``      14.1      14.4    +0.4  14.1   +0.0
``u_sign_memory.u_sign.u_macro/wd_in[29]``          15.6      16.1    +0.5  15.6   -0.0
``u_loader.column_low[81]$_DFF_P_/D``               15.6      15.8    +0.2  15.1   -0.5
``u_loader.column_low[53]$_DFF_P_/D``               15.7      16.4    +0.7  15.2   -0.5
``u_loader.g_channel[4].part[0]$_DFF_P_/D``         16.2      16.5    +0.2  15.8   -0.5
``u_loader.g_entry[0].held_odd[89]$_DFF_P_/D``      16.2      17.2    +1.0  15.8   -0.4
``u_loader.g_channel[5].part[25]$_DFF_P_/SI``       16.3      17.4    +1.0  16.3   -0.0
``u_loader.g_entry[0].held_even[105]$_DFF_P_/D``    16.4      17.1    +0.7  15.9   -0.5
``u_loader.g_entry[1].held_even[85]$_DFF_P_/D``     16.7      17.7    +1.0  16.2   -0.5
``u_loader.g_channel[2].part[6]$_DFF_P_/D``         16.7      17.6    +0.9  16.3   -0.4
``u_loader.g_channel[1].part[24]$_DFF_P_/D``        16.9      17.5    +0.6  16.4   -0.4
``u_loader.g_channel[1].part[25]$_DFF_P_/D``        17.1      18.1    +1.0  16.6   -0.5
``u_loader.g_channel[4].part[26]$_DFF_P_/D``        17.2      17.4    +0.1  16.7   -0.5
``u_loader.g_channel[4].part[21]$_DFF_P_/D``        17.3      17.7    +0.4  16.9   -0.4
``u_app.captured1[130]$_DFF_P_/SI``                 17.3      18.1    +0.8  17.3   +0.0
``u_loader.g_channel[4].part[20]$_DFF_P_/D``        17.3      18.8    +1.5  16.9   -0.5
``u_sign_memory.g_collect[0].part[10]$_DFF_P_/SI``  17.4      18.2    +0.7  17.4   -0.0
``u_loader.g_channel[4].part[19]$_DFF_P_/D``        17.5      19.6    +2.2  17.0   -0.4
``u_loader.g_entry[0].held_even[84]$_DFF_P_/D``     17.6      18.5    +1.0  17.1   -0.5
``u_loader.g_entry[0].held_even[100]$_DFF_P_/D``    17.6      17.4    -0.3  17.2   -0.4
==================================================  ========  ======  ====  =====  ====

Stages of the worst path to ``g_lane[6].u_lane.old_message[2]$_DFF_P_/SI`` whose delays differ most, before and after, in ps:

==============================================  ======  =====  ======
Pin                                             Before  After  Change
==============================================  ======  =====  ======
``clkbuf_2_1_0_clk/Y``                          26.7    27.3   +0.6
``clock_repeater62495/Y``                       20.3    20.8   +0.5
``g_lane[6].u_lane.old_message[0]$_DFF_P_/QN``  29.2    28.8   -0.4
``clkbuf_1_0__f_clk/Y``                         26.4    26.1   -0.3
``clkbuf_2_3__f__08135_/Y``                     16.2    16.5   +0.3
``clkbuf_leaf_12__08135_/Y``                    15.1    14.9   -0.2
==============================================  ======  =====  ======

Its data arrive at 191.5 ps before and 192.0 ps after, against a required time of 177.0 and 177.9 ps.

canberra_fec, SS
^^^^^^^^^^^^^^^^

The 20 worst endpoints of canberra_fec, setup at SS, in ps. The largest gap to sign-off is 21.7 ps before and 0.3 ps after.

==================================================  ========  ======  =====  =====  ====
Endpoint                                            Sign-off  Before  Gap    After  Gap
==================================================  ========  ======  =====  =====  ====
``u_regs.u_active_gate.u_icg/ENA``                  38.5      49.4    +10.8  38.6   +0.1
``u_engine0/scan_in[7]``                            52.4      67.0    +14.5  52.6   +0.1
``u_reorder.write_data[57]$_DFF_P_/D``              52.7      74.5    +21.7  52.4   -0.3
``u_engine0/scan_in[0]``                            55.4      65.0    +9.6   55.5   +0.1
``u_engine0/scan_in[6]``                            60.8      72.5    +11.7  60.9   +0.1
``u_engine1/scan_in[5]``                            61.4      78.1    +16.7  61.6   +0.1
``u_reorder.g_engine[2].u_capture_gate.u_icg/ENA``  63.3      68.0    +4.6   63.4   +0.0
``u_engine0/scan_in[3]``                            64.6      76.6    +12.0  64.7   +0.1
``u_engine0/scan_in[2]``                            66.4      78.8    +12.4  66.5   +0.1
``u_engine1/scan_in[2]``                            68.2      83.2    +15.0  68.3   +0.1
``u_engine0/scan_in[4]``                            68.3      81.3    +13.0  68.5   +0.2
``u_engine0/scan_in[5]``                            70.2      78.0    +7.7   70.3   +0.1
``u_engine1/scan_in[6]``                            71.6      83.8    +12.1  71.8   +0.2
``u_reorder.write_data[41]$_DFF_P_/D``              71.9      86.2    +14.3  71.7   -0.2
``u_engine0/scan_in[1]``                            73.7      87.5    +13.8  73.8   +0.2
``u_engine1/scan_in[7]``                            74.8      84.2    +9.4   75.0   +0.1
``u_engine1/scan_in[3]``                            76.2      85.9    +9.7   76.3   +0.1
``u_reorder.write_data[30]$_DFF_P_/D``              76.6      94.5    +17.9  76.4   -0.2
``u_engine1/scan_in[0]``                            76.6      83.2    +6.6   76.7   +0.1
``u_stager.ready$_DFF_P_/D``                        76.7      80.8    +4.2   76.5   -0.2
==================================================  ========  ======  =====  =====  ====

Stages of the worst path to ``u_regs.u_active_gate.u_icg/ENA`` whose delays differ most, before and after, in ps:

============================  ======  =====  ======
Pin                           Before  After  Change
============================  ======  =====  ======
``clock_south_repeater_1/Y``  24.0    25.8   +1.8
``clock_south_repeater_0/Y``  24.6    25.9   +1.3
``rebuffer9554/Y``            30.5    31.8   +1.3
``clock_trunk_3/Y``           27.7    28.8   +1.2
``rebuffer9555/Y``            28.4    29.3   +0.9
``rebuffer9552/Y``            28.5    29.4   +0.9
============================  ======  =====  ======

Its data arrive at 1183.2 ps before and 1197.9 ps after, against a required time of 1232.5 and 1236.5 ps.

canberra_fec, FF
^^^^^^^^^^^^^^^^

The 20 worst endpoints of canberra_fec, hold at FF, in ps. The largest gap to sign-off is 0.8 ps before and 0.0 ps after.

================================================  ========  ======  ====  =====  ====
Endpoint                                          Sign-off  Before  Gap   After  Gap
================================================  ========  ======  ====  =====  ====
``u_reorder.write_data[20]$_DFF_P_/SI``           14.3      15.0    +0.6  14.3   +0.0
``u_reorder.half$_DFFE_PP_/SI``                   14.4      14.5    +0.1  14.4   +0.0
``u_reorder.write_data[53]$_DFF_P_/SI``           14.5      14.8    +0.3  14.5   -0.0
``u_stager.in_data[91]$_DFF_P_/SI``               14.6      14.7    +0.1  14.6   +0.0
``u_reorder.write_data[0]$_DFF_P_/SI``            14.6      14.8    +0.1  14.6   +0.0
``u_reorder.write_data[62]$_DFF_P_/SI``           14.7      15.1    +0.4  14.7   -0.0
``u_reorder.g_engine[1].capture[41]$_DFF_P_/SI``  14.7      15.3    +0.6  14.7   -0.0
``u_reorder.write_data[34]$_DFF_P_/SI``           15.0      15.4    +0.5  14.9   -0.0
``u_stager.command_buffer$_DFF_P_/SI``            15.0      15.8    +0.8  15.0   +0.0
``u_reorder.write_data[36]$_DFF_P_/SI``           15.2      15.4    +0.1  15.2   -0.0
``u_stager.in_data[3]$_DFF_P_/SI``                15.3      15.8    +0.5  15.3   +0.0
``u_reorder.g_engine[1].capture[6]$_DFF_P_/SI``   15.3      15.7    +0.3  15.3   -0.0
``u_reorder.write_data[19]$_DFF_P_/SI``           15.4      16.0    +0.6  15.4   -0.0
``u_stager.g_stage[3].held[55]$_DFF_P_/SI``       15.6      16.1    +0.5  15.6   +0.0
``u_reorder.write_data[4]$_DFF_P_/SI``            16.2      16.8    +0.6  16.2   +0.0
``u_stager.in_data[30]$_DFF_P_/SI``               16.2      16.6    +0.3  16.2   -0.0
``u_stager.ready$_DFF_P_/SI``                     16.3      16.7    +0.4  16.3   +0.0
``u_stager.in_data[96]$_DFF_P_/SI``               16.3      16.9    +0.5  16.4   +0.0
``u_stager.in_data[95]$_DFF_P_/SI``               16.6      17.1    +0.5  16.6   +0.0
``u_reorder.write_data[50]$_DFF_P_/SI``           16.9      17.1    +0.3  16.9   +0.0
================================================  ========  ======  ====  =====  ====

Stages of the worst path to ``u_reorder.write_data[20]$_DFF_P_/SI`` whose delays differ most, before and after, in ps:

=======================================  ======  =====  ======
Pin                                      Before  After  Change
=======================================  ======  =====  ======
``clock_trunk_3/Y``                      23.5    24.6   +1.1
``clock_east_repeater_2/Y``              17.8    18.8   +1.1
``clock_east_repeater_0/Y``              17.9    18.9   +1.0
``u_reorder.write_data[13]$_DFF_P_/QN``  29.3    28.7   -0.6
``clock_east_repeater_3/Y``              16.9    17.3   +0.4
``clock_east_repeater_1/Y``              17.9    18.3   +0.4
=======================================  ======  =====  ======

Its data arrive at 304.9 ps before and 307.7 ps after, against a required time of 289.9 and 293.4 ps.

