# canberra_fec timing view constraints
# The wide-bank derivative's copy (specification, Wide-bank derivative)

# Leave out the port driving cells
# write_timing_model would count the driving cell's delay into every arc of the view. The port
# file sets one on every input, so the command is stood down while the functional SDC is read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] canberra_fec-wide.func.sdc]
} finally {
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
}
