Static IR drop at the top
=========================

The top's last whole sign-off run, on the layout of route-1 in the table of
runs, failed its IR check on both rails::

    drop/VDD  fail  3.499 % (at most 1.2), 24.5 mV at u_engine2 (194.573, 118.635)
    drop/VSS  fail  3.2937 % (at most 1.2), 23.1 mV at u_engine2 (194.433, 118.739)

With the engine's 0.654% the two levels came to about 4.15% per rail
against 2%.

Diagnosis
---------

The static solver was run again on the top's grid from the floorplan DEF,
with sign-off's layer resistances, the engines at 62.08 mW and the SRAMs at
their budget. It read the same 24.5 mV on VDD. Its network, written out as a
netlist, shows how an engine is counted. Each engine is one node, tied
through 1 mOhm to the centre of each of its 23 M6 pin shapes per net, and
its whole 88.7 mA is drawn there. The mesh's M7 straps stood 5.28 and
5.52 um either side of that centre line (x = 187.56 and 198.36 um over
u_engine0 and u_engine2), so every pin's share crossed 7.0 or 7.3 ohm of the
0.288 um pin.

The voltage was read element by element from the engine's node up the path
that carries the most current, with each element's resistance from the
netlist and its current from the run's current file. The sum closes on the
M9 pin at 700.00 mV.

=====================================  ===========  =========
Point on the worst path (VDD)          Voltage      Drop
=====================================  ===========  =========
M9 pin at (200.42, 92.42)              700.00 mV
M8, below the V8 array                 699.48 mV    0.52 mV
M8, at the M7 strap                    695.90 mV    3.58 mV
M7, below the V7 array                 695.25 mV    0.65 mV
M6 pin, below the V6 array             694.53 mV    0.72 mV
Pin centre (193.08, 92.56), the node   675.51 mV    19.02 mV
=====================================  ===========  =========

Taking one layer's resistance out at a time gave the same picture. Without
M6 the drop fell to 1.1 mV, without M7 to 18.5 mV and without M8 to 20.1 mV.
V6, V7, V8 and M9 each moved it by 0.6 mV or less.

In the final DEF each engine had, per net, 18 or 19 M7 straps, 6 M8 straps
and 9 or 10 M9 straps over its outline. They were joined by 414 V6 arrays
of 4 x 7 cuts, 108 to 114 V7 arrays of 21 x 7 and 54 to 60 V8 arrays of
14 x 14. The via arrays were not the limit. The cause was the distance from
the nearest M7 strap to the point where sign-off draws the engine's current,
and then the few M8 and M9 crossings near that line.

Fix
---

Each step was judged on the floorplan's grid with the solver set up as
above, then the top was rebuilt.

=================================================  =========  =========
Grid                                               VDD        VSS
=================================================  =========  =========
As routed (whole sign-off run)                     3.50%      3.29%
Engine grid with only a centre pair on M7          4.49%      --
Engine grid M7 every 10.8 um, pair on the centre   2.15%      --
and M8 every 10.8 um                               1.30%      --
and M8 every 5.4 um                                0.77%      1.00%
and M8 offset balanced between the nets            0.94%      0.94%
and M9 every 10.8 um (built)                       0.63%      0.70%
=================================================  =========  =========

An M7 stripe in the engine's macro grid takes the place of the mesh's M7
over the engine. With only the centre pair the engine lost its other straps,
which is why the second row is worse. The engine grid therefore draws its
whole M7 set, every 10.8 um from the engine's outline, with the pair 0.072 um
apart so that one pair straddles the centre line. Sign-off then joins each
pin centre to the via 0.31 um away. The mesh's M8 and M9 carry no signals at
the top, so they were made denser at no cost in tracks. The M8 offset puts
the engines' VDD and VSS pins of both rows in the gap between a VDD strap and
the VSS strap above it, at most 0.79 um from either.

Along the new worst path (VDD of u_engine0 on the floorplan's grid) the drop
is 1.03 mV in V6, 1.87 mV in M7, 0.27 mV in V7, 1.13 mV in M8 and 0.08 mV
in V8, 4.39 mV in all.

Results
-------

The top was rebuilt from the floorplan with the new grid
(``make final-canberra_fec``). The committed grid was rebuilt the same way
in a scratch copy of the tree, from the same netlist, for the flow's own
figures before the change.

No sign-off IR figure with the engines' power was obtained for the new
layout (see below). The routed DEF was therefore put through the static
solver as in the diagnosis, with each engine at its own run's 62.075 mW and
every other instance at the power of sign-off's power check on the new
layout (h_ir1)::

    VDD  Worstcase IR drop: 4.89e-03 V   Percentage drop: 0.70 %
    VSS  Worstcase IR drop: 4.89e-03 V   Percentage drop: 0.70 %
    u_engine0  VDD 0.695614 V   VSS 0.004892 V

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
IR drop, VDD                           3.499% (24.5 mV),   0.70% (4.9 mV),
                                       u_engine2           channel row
IR drop, VSS                           3.294% (23.1 mV),   0.70% (4.9 mV),
                                       u_engine2           u_engine0
Both levels, worst rail                4.15%               1.35%
Grid check                             pass                pass, 7 of 7
Setup, SS (flow, extracted)            +6.6 ps             +31.8 ps
Hold, SS and FF (flow, extracted)      +29.0 and +14.9 ps  +36.7 and +12.6 ps
Cells (taps, fill and macros aside)    17,912              17,288
Global-route congestion                15 edges            22 edges
Router markers after the ECO stage     0                   0
Routing check                          pass                pass, 6 of 6
M7 resource and signal wire            3,419,190 and       3,425,036 and
                                       38,587 um           35,793 um
Vias per engine and net, V6, V7, V8    414, 108 to 114,    437, 437 to 456,
                                       54 to 60            414 to 456
=====================================  ==================  ==================

The IR drops before are the top's whole run (canberra_fec_full), and after
the solver run on the routed DEF above. Timing, congestion and wire figures
are the flow's own reports and route logs. The congestion edges are all on
M2, M4 and M6 in the standard-cell bands, none on M7. The M7 straps over an
engine now stand 0.072 um apart in pairs where they stood 0.256 um apart, so
the top's signals keep slightly more M7 resource than before.

Not checked
-----------

Three ``--only ir`` runs on the new layout (h_ir1 to h_ir3) gave each engine
0 W in the IR step, and so judged only the SRAMs and the top's cells (0.70%
in h_ir1). An ``--only power`` run of the engine (62.073 mW, in
build/signoff/fec_engine_full) did not change that, and h_ir2 and h_ir3 were
stopped once their IR scripts showed 0 W for the engines. Their IR figures
are void, and the top's sign-off figure with the engines at their power is
still to be read from a whole run of both levels. The grid check of h_ir1
passed all 7 items.

The routing check passed on the new layout (h_route1, 6 of 6 items, 695 s),
with the router's checker run afresh on all wires, the supply's included.
The DRC deck was not run. The V7 and V8 arrays are pdngen's as before, and
the M7 pairs keep the 0.072 um that the technology LEF asks between wide M7
wires.

No whole run of either level was made, so the IR share script was not run.
The sum above takes the engine's 0.654% from its last whole run. The engine
was not changed.

The M8 offset of 0.526 um fits the engines' present rows. If the engines
move in y, the VDD or VSS pins can end up to 1.9 um from an M8 strap of their
net, and the drop grows by about 1 mV for each um.

The fix meets sign-off's model of a hardened block, which draws its current
at the centres of its pin shapes. The engine's cells draw it along the whole
length of the pins, where the mesh before would have dropped far less than
sign-off read.

The worst point of the routed top in the solver above is no longer an
engine but a row in the vertical channel between u_engine2 and u_engine3,
at (295.4, 113.1) um, with 4.9 mV on VDD. The channel has M6 pieces but no
M5 strap over its rows. It was not looked into further.
