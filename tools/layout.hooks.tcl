# Router settings of the layout stages

# Keep the reset gates in front of registers through repair, so that equivalence can pair them.
proc hook_repair {} {
    set_opt_config -keep_reset_gates 1
}
