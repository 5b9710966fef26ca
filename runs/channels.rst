Signals in the channels between the engines
===========================================

The top places its four engines in a 2 x 2 array with a 10.8 um channel
between them in each direction. The plan keeps the channels for the clock,
the monitor loop and power. The routed top of route-1 (see Runs) does
not keep to that. This record finds out which nets run there and why, and
what closing the channels to them cost in the flow as it stands.

All runs were made from commit 15a9206 with four layout threads. Run chan-0
is route-1 made again with the channel report of the routing stage added; its
final layout is the same as route-1's (same DEF, setup +6.6 ps and hold
+29.0 ps at SS). Runs chan-1 to chan-6 changed the placement and routing
scripts, and chan-6 the clock tree script too, as described below. None of
those changes was kept.

What runs in the channels
-------------------------

The table counts the nets of the final DEF of chan-0 with at least 1 um of
wire on M2 to M7 inside a channel's rectangle. A net is put in an engine
group when it reaches that engine pin directly or through buffers, so the
buffer trees in front of the pins count with them.

=========================================  ==========  ==========
Nets                                       Vertical    Horizontal
=========================================  ==========  ==========
clock                                      92          103
monitor loop (``mon_``, ``norm_``)         278         199
``cfg_`` and ``rst_n``                     9           23
input bus tree (``in_``)                   195         204
decision bus (``out_``)                    9           10
scan (engine and top chains)               120         88
top logic and registers                    641         331
all                                        1,344       958
cells placed in the channel                977         767
=========================================  ==========  ==========

In the vertical channel the top logic alone has 7.6 mm of wire on M5 and
8.6 mm on M7, most of it between the north and the south band beside the
channel. The routing stage's own report
(``route/5_1_global.channels.rpt``, from the global routes of chan-0) counts
1,670 nets besides the clock and loop nets, and 1,315 cells other than clock
and loop cells, in the two channels::

    horizontal cells other                   543
    horizontal other                         668
    vertical cells other                     772
    vertical other                           1002

Why they run there
------------------

The engines' data pins sit at the ends of their outer edges that are beside
the vertical channel, so the pins of the north pair face those of the south
pair across the array. Three kinds of net take the channels as their
shortest path.

* The reorder's engine select merges the decision words of the north and
  the south pair near the pins. Its gates sit in the north and the south
  band beside the channel, and the longest top-logic nets of the vertical
  channel run straight down it between them. The worst setup path of the
  top at placement with that channel closed runs through this merge
  (chan-3).
* The input bus from the stager in the west band takes the horizontal
  channel to the centre and then the vertical channel up and down to the
  pins. By the distances of the pins that tree is about 490 um long,
  against about 720 um through the bands.
* The scan chains reach the north engines' scan pins from the south edge
  through the vertical channel.

The soft blockages over the channels keep only the global placement out. The
repairs after placement and after the tree put their buffers along these
paths, and detailed placement legalizes them into the rows that remain in
the channels between the halos. The monitor's input registers and some of
its logic also sit at the crossing.

What was tried
--------------

Each run below was judged at placement and at global route.

======  ==============================================  ==========  ==========  =============================
Run     Change                                          Place WNS   Tree skew   Global route
                                                        (ps)        (ps)
======  ==============================================  ==========  ==========  =============================
chan-0  none (route-1 and the channel report)           -4.2        33.2        no overflow, 1,670 other nets
chan-1  cells moved out of the channels after each      -1,441.3    57.5        -965.7 ps after repair,
        repair; all nets routed with the channels                               38 other nets
        obstructed, then the clock and loop nets
        alone with them open
chan-2  obstructions from global placement to the       -161.9      1,056.9     overflow, 391% at the west
        end, on every layer but a corridor from the                             end of the horizontal channel
        south band to the inner pins
chan-3  as chan-2, the west arm of the horizontal       -179.2      546.5       overflow, 383% beside the
        channel left open for the clock trunk                                   crossing
chan-4  chan-2's obstructions in placement only,        -582.9      48.4        no overflow, 1,284 other
        opened for the tree                                                     nets, -101.7 ps after repair
chan-5  chan-4, then all nets routed with the           -161.9      86.1        overflow of the clock pass,
        channels obstructed and the clock nets                                  344% at the channel's edge
        alone with them open
chan-6  chan-5 with the channels obstructed for the     -161.9      373.8       overflow of the clock pass,
        repair after the tree                                                   190% at the crossing
======  ==============================================  ==========  ==========  =============================

Moving the cells out after the repairs (chan-1) took them up to 150 um from
their loads, and the repairs could not win that back. Obstructions are seen
by the estimates and the repairs, which lead wires round them, but they are
also seen by the clock tree builder: with the channels closed it built trees
of 547 ps to 1,057 ps of skew (chan-2, chan-3). With the channels open for
the tree (chan-4), its repair filled the vertical channel again with about
400 buffers, and a clock pass with the channels open afterwards overflowed
where those cells and the clock wires meet the obstructions (chan-5,
chan-6). The router routes a net list only as a whole, and a list it is
given only grows, so the clock and loop nets cannot be given the channels
while every other net is kept out of them in one global route. Every run
that closed the vertical channel to the data nets for placement missed by
162 ps or more on paths across the array (chan-2 to chan-4), against 4.2 ps
with it open.

Runs chan-1 to chan-3, chan-5 and chan-6 also took the soft blockages over
the channels from the placed engines' edges, 11 nm to 23 nm off the
committed ones. On the same obstructions that alone moved placement from
-582.9 ps (chan-4) to -161.9 ps (chan-5), so a single figure of a closed run
is noisy.

Only chan-4 was taken to the end. Its detailed route closed with no
violation, and its final layout missed setup at SS::

    stage            final, extracted (func mode, corner SS)
    setup           worst -75.4 ps, total -289.9 ps, 9 ends failing

Result
------

The flow's results are unchanged. The routing stage now writes the channel
report beside the global routes, which counts the cells and the nets in
each channel by kind (clock, loop, other) and by layer. The table sets the
flow as committed (chan-0) beside the one closed run that was routed to the
end (chan-4). The DEF rows count nets with 1 um of wire or more in the
channel, as in the first table.

=========================================  ==========  ==========  ==========  ==========
Figure                                     chan-0                  chan-4
-----------------------------------------  ----------------------  ----------------------
                                           Vertical    Horizontal  Vertical    Horizontal
=========================================  ==========  ==========  ==========  ==========
other nets at global route                 1,002       668         905         379
nets in the final DEF                      1,344       958         1,294       660
input bus tree nets in the final DEF       195         204         74          76
cells in the final DEF                     977         767         954         435
setup at SS, final (ps)                    +6.6                    -75.4
=========================================  ==========  ==========  ==========  ==========

Not done or not checked
-----------------------

* No run kept data nets out of the channels with timing met, so the plan's
  rule for the channels is not met by the committed layout, and R12 of the
  design review stays open.
* Only chan-4 of the closed runs reached the detailed route and sign-off
  timing of the flow. None of them was signed off.
* No congestion map was drawn: the picture tool reads the DEF, which holds
  no global routes. The trunk-layer script on chan-0 fails as before, with
  36 trunk nets below M6.
* The channel report counts global routes, not detailed wires. The table of
  the final DEF above was counted by a scratch script that is not part of
  the project.
* The make stamps of the placement and routing stages do not list the
  channel script, so a change to it alone does not rerun them.
