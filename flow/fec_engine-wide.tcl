# Layout settings of fec_engine in the wide-bank derivative, read after the base's
# (specification, Wide-bank derivative: engine floorplan)

set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}

# Cut the rows one more row short of the SRAMs' feet and heads than the halo. With the rows cut
# at the halo, the rail on the halo's edge under the 54 um of FIFO and bank 0 had no via up, since
# the SRAM grid ends the straps there.
set row_halo_y [expr {5 * 0.27}]

# Columns from west to east. Each bank is one 256x256 whose 512 data pins face the lane column
# on one 74 um edge: bank 0 mirrored with its pins east, bank 1 as drawn with its pins west, so
# that both banks meet the 32 lanes, their rotator and their APP update in one column between
# them. The minima and the message signs keep the control column east of bank 1, as in the base.
# The FIFO register files keep the west edge, with a column narrower than the base's: at the
# base's weight it held 38 um2 of cells in 1,080 um2, while the lane column overflowed into the
# strips under bank 1 and the control column under the minima SRAM, where global routing was
# short of tracks. The column keeps two pairs of the core grid's M5 straps clear of the FIFO's
# grid. At 5.7 um it kept one, and the FIFO's write clock root, 3.5 um along the rails from it,
# dropped 0.98% against the engine's 0.8%. The lane column is as wide as puts the core grid's
# last M5 pair before bank 1 clear of the bank's grid: 1.1 um narrower, it fed the lane column's
# east edge from 4.8 um away, and a gated tree's root buffer there dropped 0.98% on VSS.
set columns {
    {logic fifo_lanes 0.6}
    {macro R0 fakeregfile_64x64 {u_fifo0 u_fifo1 u_fifo2}}
    {macro MY fakeram7_256x256 {u_app0}}
    {logic lanes 3.5}
    {macro R0 fakeram7_256x256 {u_app1}}
    {macro MY fakeram7_64x256 {u_minima}}
    {logic control 1.45}
    {macro R0 fakeram_256x128 {u_sign}}
}

# Spare groups: two in the FIFO column and two in the control column, four in the lane column,
# which is twice as wide as each of the base's two, one below and one above the minima SRAM, and
# six along each of the north and south strips. Without the FIFO column's pair, the FIFO's read
# address registers lay 53.8 um from the nearest group against the 35 um reach. Set from the columns of the derivative's
# floorplan (fifo_lanes 2.2 to 9.5 um, lanes 53.2 to 95.8 um, control 164.5 to 182.1 um, the
# minima SRAM at x 131.2 to 164.5 um and y 40.2 to 87.0 um, the banks at y 21.6 to 105.6 um);
# derive them again if the columns move.
set spare_points {
    {3.9 42.0} {3.9 85.0} {62.0 42.0} {62.0 85.0} {83.0 42.0} {83.0 85.0} {172.7 42.0} {172.7 85.0}
    {146.7 30.0} {146.7 96.0}
    {10.0 115.0} {35.0 115.0} {60.0 115.0} {100.0 115.0} {140.0 115.0} {180.0 115.0}
    {10.0 12.0} {35.0 12.0} {60.0 12.0} {100.0 12.0} {140.0 12.0} {180.0 12.0}
}


# clock tree
# Repeat the tree's wires every 100 um, as at the top. At the base's 200 um the root of the
# select gate's tree drove its four branch buffers across 100 um of the lane column and the
# strip under bank 1, and the farthest branch's input edge took 61.6 ps at SS against 60.
set clock_buffer_distance 100

# routing
# The routed stage puts a repeater in front of each clock pin whose edge at FF passes this aim.
# Three branch inputs of two gated trees took 60.4 to 61.2 ps at SS against 60, and read 51.5 to
# 54.0 ps at FF, under the base's aim of 55.
set clock_slew_aim 50
# Mend slew and load once more after the setup repair on the global routes: it remapped a gate
# to an AND5x1 that drove five loads 40 um away at 112 ps at SS, and no later stage mends data
# slew.
set limits_after_setup_repair 1
