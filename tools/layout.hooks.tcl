# Router settings of the layout stages

# Keep the reset gates in front of registers through repair, so that equivalence can pair them.
# Where the level's settings ask for it, let placement and repair give the slack beyond their
# target back for area and power.
proc hook_repair {} {
    set_opt_config -keep_reset_gates 1
    if {$::give_back_slack} {
        set_opt_config -spend_slack 1
    }
}

# Estimate the clock wires from the extraction rules, since the layer values alone made long
# branches up to 35 ps slower than routed.
proc hook_clock_wires {} {
    set_extraction_rules_file -flow $::platform/rcx_patterns.rules
}

# Hold the trunk nets on the trunk layers through routing.
proc hook_trunk_layers {} {
    set_net_routing -layers $::clock_trunk_layers [get_nets $::trunks]
    puts "trunk layers $::clock_trunk_layers on [llength $::trunks] clock nets"
}
