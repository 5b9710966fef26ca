Cells and power of release 1.1
==============================

Release 1.1 (the layouts of commit 8250a73) placed 37,373 standard cells per
engine and 17,005 of the top's own, 166,497 for the block, against 23,605 and
6,638 after synthesis. Its sign-off power run gave 62.1 mW per engine and
276.9 mW for the block. This record splits both by kind on the layouts and
the power run of that release (runs signoff-3 and the release run), and it
is the starting point of the recovery in release 1.2. It renews the record
Cell counts by kind, whose figures are of run route-1, before either release.

``make cell-kinds CELL_KINDS_BUILD=DIR`` and ``make power-groups
POWER_GROUPS_BUILD=DIR`` made the tables below from the release 1.1 build.
Both scripts fail on a broken input, as ``make cell-kinds-selftest`` and
``make power-groups-selftest`` show.

Cells
-----

Standard cells by kind at the final stage, taps, end caps and fill aside.
Area is the cells' LEF area.

===============================  ============  ==========  ============  ==========
Kind                             engine cells  engine um2  top cells     top um2
===============================  ============  ==========  ============  ==========
synthesized logic                16,173        1,658.2     3,799         361.1
scan flops                       7,013         2,556.2     2,704         985.6
clock gates                      36            11.0        51            15.6
clock tree and distribution      366           99.2        192           53.1
slew and fanout repair           4,870         482.9       7,196         834.3
timing repair                    3,237         239.9       1,116         115.0
hold buffers                     5,382         493.4       1,830         168.4
port buffers and tie cells       296           19.0        117           8.8
all                              37,373        5,560.0     17,005        2,541.9
===============================  ============  ==========  ============  ==========

The hold buffers, by the sinks that they reach through further hold
buffers:

==================  ==========  ============
Sinks               fec_engine  canberra_fec
==================  ==========  ============
scan inputs only    2,808       868
SRAM inputs only    966         273
data inputs only    1,007       643
output ports only   9           0
mixed               592         46
==================  ==========  ============

The slew and fanout repair buffers, by the driver that they serve through
further repair buffers:

=================================  ==========  ============
Driver                             fec_engine  canberra_fec
=================================  ==========  ============
flop output                        2,175       1,516
adder                              168         77
inverter or buffer from synthesis  1,022       3,437
other synthesized logic            651         467
input port                         678         285
SRAM or engine output              0           647
other inserted cell                176         767
=================================  ==========  ============

Power
-----

The power run is sign-off's, on the workload ``test=workload,seed=1`` at
TT. Its per-instance report adds up to 39.648 mW in the engine and
17.773 mW at the top. The report's totals also hold the fixed power that the
limits give each macro (3.0 mW for each 256 x 128 and 64 x 256 SRAM, 1.5 mW
for the smaller ones) and, at the top, each engine at its own run's figure.

=====================================  ==========  ============
Group, mW                              fec_engine  canberra_fec
=====================================  ==========  ============
clock network                          1.698       1.785
registers                              1.918       0.938
combinational logic from synthesis     0.864       0.047
slew and fanout repair buffers         1.000       0.561
timing repair cells                    0.412       0.071
hold buffers                           0.229       0.260
SRAMs, per-instance report             33.525      14.108
SRAMs, fixed power of the limits       22.500      10.500
engines, 4 x 62.15 mW                  --          248.591
total                                  62.148      276.864
leakage of R, L and SL cells           0.039       0.035
leakage of the macros                  1.160       0.644
=====================================  ==========  ============

The clock network row holds the tree and distribution buffers and the clock
gates. The internal power of the flop and SRAM clock pins is in the register
and SRAM rows, since the report is per instance.

Levers
------

The largest figure that no limit requires is the SRAMs' clock. Each SRAM
view charges 1.345 pJ on every clock edge, enabled or not, so each clock pin
draws 2.69 mW at 1 GHz. The engine's nine SRAMs draw 33.5 mW, 54% of the
engine's total and 85% of what its instances draw, while their enables are
high in 4% (minima), 12% (signs), 22% (messages) and 24% (input FIFOs) of
the workload's cycles. Gating each SRAM's clock with its enable leaves the
function as it is.

The largest cell counts that no limit requires are these.

- Scan links between two clock leaves. In the engine 2,808 hold buffers
  feed scan inputs alone. At the tree stage of release 1.1, 2,739 of the
  3,235 links whose flops sit on different leaves came within 20 ps of a
  hold miss at FF, against 9 of the 2,342 links within one leaf.
- Slew repair behind the scan flops' QN pins, 2,175 buffers in the engine.
  Only SDFHx1 was allowed as a scan flop. SDFHx2 and SDFHx3 load the clock
  no more than SDFHx1.
- The engine's input hold budget of -40 ps, derived from the derate spread
  alone, which costs hold buffers on every input path (678 repair and the
  input ports' share of the 1,007 data hold buffers).
- Setup repair past its target. In the engine's placement the repair
  inserted 2,255 buffers, removed 723 and ended with 91.9 ps of slack
  against a target of zero.

The top's slew and fanout repair is mostly the input bus. Each ``in_data``
bit runs from the stager in the west band to pins at both ends of the
vertical channel, about 400 um each way, so a bit needs about 20 repeaters
at the 100 ps limit. That is about 2,600 for the bus, and the 3,437 buffers
behind synthesized inverters and buffers are mostly this tree.

What was not checked
--------------------

Power is split per instance, so clock pin power is not separated from the
registers' and SRAMs' own internal power. The counts are of the final
layouts only; no other seed or run was counted.
