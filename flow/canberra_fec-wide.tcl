# Layout settings of canberra_fec in the wide-bank derivative, read after the base's
# (specification, Wide-bank derivative: top floorplan)

# routing
# Mend slew and load once more after the setup repair on the global routes, as in the engine:
# the repaired top left a 107 ps edge at one repeater at SS.
set limits_after_setup_repair 1

# spare cells
# The base's points but two. The derivative's reorder SRAM stands 0.9 um further west, and the
# group aimed at 512 um in the east band found no free place within its reach beside it, which
# left the reorder's registers 98.7 um from a group. That group stands east of the SRAM instead,
# 10 um north of its middle, since the reorder's write data registers gather north of the SRAM
# (60.1 um from a group with it at the middle). The base's group for the restart sequencer is
# left out: here the sequencer sits beside the register block.
set spare_points {
    {258.0 8.0} {275.0 8.0} {292.0 8.0} {258.0 30.0} {275.0 30.0} {292.0 30.0} {299.2 70.0}
    {380.0 49.0} {470.0 49.0}
    {45.0 100.0} {60.0 140.0} {60.0 200.0} {45.0 250.0}
    {280.0 326.0} {380.0 326.0} {480.0 326.0}
    {512.0 85.0} {540.0 120.0} {531.0 196.0} {540.0 250.0}
    {299.2 130.0} {299.2 255.0} {190.0 187.4} {255.0 187.4} {330.0 187.4} {410.0 187.4}
}
