# Router settings of the layout stages

# Keep the reset gates in front of registers through repair, so that equivalence can pair them.
# Where the level's settings ask for it, let placement and repair give the slack beyond their
# target back for area and power, price a percent of the period in percent of cell area, give long
# late nets wider wires with free tracks beside them, and set the repairs' effort.
proc hook_repair {} {
    set_opt_config -keep_reset_gates 1
    if {[info exists ::speed_price]} {
        set_opt_config -area_per_period $::speed_price
    }
    if {[info exists ::late_net_width]} {
        set_opt_config -wide_late_nets $::late_net_width
    }
    if {[info exists ::repair_effort]} {
        set_effort $::repair_effort
    }
    if {$::give_back_slack} {
        set_opt_config -spend_slack 1
    }
}

# Estimate the clock wires from the extraction rules, since the layer values alone made long
# branches up to 35 ps slower than routed.
proc hook_clock_wires {} {
    set_extraction_rules_file -flow $::platform/rcx_patterns.rules
}

# Leave the routed ends that meet the hold margin as they are. By default the router pads ends
# that meet hold narrowly, and on the routed engine at 909 ps it put up to four buffers, 44 ps
# each at SS, on input and output port paths that the fast corner's repair cannot time at SS:
# setup there fell from +24.4 ps to +0.2 ps.
proc hook_routed_hold {} {
    set ::routed_hold_options -hold_missed_only
}

# Hold the trunk nets on the trunk layers through routing.
proc hook_trunk_layers {} {
    set_net_routing -layers $::clock_trunk_layers [get_nets $::trunks]
    puts "trunk layers $::clock_trunk_layers on [llength $::trunks] clock nets"
}

# Time each input of a gate alone, as sign-off's timer does. The router times the inputs of a gate
# that share one net as switching together by default, which read release 1.3's engine up to
# 5.7 ps slower than sign-off (record Flow and sign-off correlation for release 1.4).
proc hook_signoff_timing {} {
    set_joint_inputs 0
}
