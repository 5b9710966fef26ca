# Global route, repair on the routes and detailed route

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
open_stage $results/cts/4_cts.odb
set ::clock_tree_built 1
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use [concat $dont_use $tree_dont_use]
run_hook repair
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $results/route

# Route globally, the clock trunk on its own layers. An overflow left at the end stops the stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $results/route/5_1_global.congestion.rpt -verbose
estimate_parasitics -global_routing
read_mode_sdc_on_wires func $::env(FLOW_SDC_FUNC)
report_clock_tree $results/route/5_1_global.clock.rpt
report_stage "global route, before repair" $results/route/5_1_global.before.rpt

# repair on the global routes and route the changes again
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
# Mend slew and load again where a level asks, since a gate that the setup repair remaps can
# drive a long net.
if {[info exists limits_after_setup_repair] && $limits_after_setup_repair} {
    repair_limits
}
repair_timing -hold -hold_margin [dict get $hold_margin $corner]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $results/route/5_1_global.congestion.rpt
estimate_parasitics -global_routing

# count the cells and nets in the channels of the engine array
if {[info exists channel_pins]} {
    source [file dirname [info script]]/channels.tcl
    set others [report_channels $results/route/5_1_global.channels.rpt]
    puts "channels: $others nets besides the clock and loop nets run through them"
}
report_clock_tree $results/route/5_1_global.clock.rpt
report_stage "global route, repaired at $corner" $results/route/5_1_global.rpt
check_placement -verbose

# check antennas on the global routes
set antennas [check_antennas -report_file $results/route/5_1_global.antenna.rpt]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations, see $results/route/5_1_global.antenna.rpt"
}
write_stage $results/route/5_1_global

# route in detail
detailed_route -output_drc $results/route/5_route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $results/route/5_route.antenna.rpt]
puts "antenna violations after detailed routing: $antennas"

# The next stage times the routes on their own extraction.
write_stage $results/route/5_route
