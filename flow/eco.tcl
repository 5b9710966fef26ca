# Hold repair at the fast corner on the routed database

set corner FF
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
open_stage $results/route/5_route.odb
set ::clock_tree_built 1

# Read the routed wires before the constraints, whose port budgets count from the registers'
# clock arrivals on them.
read_spef $::env(FLOW_SPEF)
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use [concat $dont_use $tree_dont_use]
run_hook repair
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
report_stage "detailed route, extracted" $results/route/5_2_eco.before.rpt

# route the changes incrementally
global_route -start_incremental

# Put a buffer halfway in front of each clock pin whose edge is slower than the aim, as the
# tree can leave a long wire across a channel.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slow {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin slew_max] > $clock_slew_aim && [[$iterm getInst] isDoNotTouch]} {
            puts [format "clock pin %s of the held distribution has a %.1f ps edge, left as it is" \
                [get_full_name $pin] [get_property $pin slew_max]]
        } elseif {[get_property $pin slew_max] > $clock_slew_aim} {
            lappend slow [list $pin [$driver getInst] [$iterm getInst] [get_property $pin slew_max]]
        }
    }
}
set count 0
foreach entry $slow {
    lassign $entry pin source sink slew
    lassign [$source getLocation] x y
    lassign [$sink getLocation] sink_x sink_y
    insert_buffer -buffer_cell [[$source getMaster] getName] -load_pins $pin \
        -location [list [expr {($x + $sink_x) / 2.0 / $dbu}] [expr {($y + $sink_y) / 2.0 / $dbu}]] \
        -buffer_name clock_repeater -net_name clock_repeater
    puts [format "clock repeater in front of %s, whose edge took %.1f ps" [get_full_name $pin] $slew]
    incr count
}
puts "clock repeaters: $count"

# Repair hold alone, since setup binds at the slow corner, where the routed database has slack
# for a few buffers. The hook keeps the repair to the ends under the margin.
set routed_hold_options {}
run_hook routed_hold
repair_timing -hold -hold_margin $eco_hold_margin {*}$routed_hold_options
detailed_placement
global_connect
global_route -end_incremental
route_changes $results/route/5_2_eco.drc.rpt

# The next stage times the repaired database on its own extraction.
write_stage $results/route/5_2_eco
