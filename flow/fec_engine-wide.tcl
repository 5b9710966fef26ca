# Layout settings of fec_engine in the wide-bank derivative, read after the base's
# (specification, Wide-bank derivative: engine floorplan)

set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}

# Columns from west to east. Each bank is one 256x256 whose 512 data pins face the lane column
# on one 74 um edge: bank 0 mirrored with its pins east, bank 1 as drawn with its pins west, so
# that both banks meet the 32 lanes, their rotator and their APP update in one column between
# them. The FIFO register files keep the west column with their logic, and the minima and the
# message signs keep the control column east of bank 1, as in the base.
set columns {
    {logic fifo_lanes 1.0}
    {macro R0 fakeregfile_64x64 {u_fifo0 u_fifo1 u_fifo2}}
    {macro MY fakeram7_256x256 {u_app0}}
    {logic lanes 3.0}
    {macro R0 fakeram7_256x256 {u_app1}}
    {macro MY fakeram7_64x256 {u_minima}}
    {logic control 1.2}
    {macro R0 fakeram_256x128 {u_sign}}
}

# Spare groups: two up the middle of the FIFO and control columns, four in the lane column, which
# is twice as wide as each of the base's two, one below and one above the minima SRAM, and five
# along each of the north and south strips. Set from the columns of the derivative's floorplan
# (fifo_lanes 2.2 to 15.1 um, lanes 58.8 to 97.1 um, control 165.8 to 181.1 um, the minima SRAM
# at x 132.5 to 165.8 um, y 39.9 to 86.7 um, the banks at y 21.4 to 105.4 um); derive them again
# if the columns move.
set spare_points {
    {8.6 42.0} {8.6 85.0} {69.0 42.0} {69.0 85.0} {87.0 42.0} {87.0 85.0} {173.4 42.0} {173.4 85.0}
    {149.1 30.0} {149.1 96.0}
    {20.0 115.0} {60.0 115.0} {100.0 115.0} {140.0 115.0} {180.0 115.0}
    {20.0 12.0} {60.0 12.0} {100.0 12.0} {140.0 12.0} {180.0 12.0}
}
