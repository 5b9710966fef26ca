# fec_engine timing view constraints
# The wide-bank derivative's copy (specification, Wide-bank derivative)

# Leave out the port driving cells
# write_timing_model would count the driving cell's delay into every arc of
# the view, so the view is written from the functional SDC without it.
set ::env(FEC_SDC_VIEW) 1
source [file join [file dirname [info script]] fec_engine-wide.func.sdc]
unset ::env(FEC_SDC_VIEW)
