# Setup repair at the slow corner on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
open_stage $results/route/5_2_eco.odb
set ::clock_tree_built 1

# Read the routed wires before the constraints, whose port budgets count from the registers'
# clock arrivals on them.
read_spef $::env(FLOW_SPEF)
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use [concat $dont_use $tree_dont_use]
run_hook repair
set_propagated_clock [all_clocks]
report_stage "hold repaired, extracted" $results/route/5_3_setup.before.rpt

# Swap the cells of paths that still miss the setup margin to SLVT within their footprints, so
# that no wire changes. The repairs before this take no SLVT buffers, to keep the share low.
if {[info exists vt_swap_cells]} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    unset_dont_use $vt_swap_cells
    repair_timing -setup -setup_margin $vt_swap_margin -sequence vt_swap -match_cell_footprint
    set_dont_use $vt_swap_cells

    # Take each swap that also changed the cell's size to the SLVT cell of the old size, since a
    # footprint match moved a pin off its routed wire (BUFx4f to BUFx5).
    set resized 0
    foreach inst [$block getInsts] {
        set old [dict get $masters [$inst getName]]
        set new [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[A-Z]+$} $old {} old_size
        regsub {_ASAP7_75t_[A-Z]+$} $new {} new_size
        if {$old_size ne $new_size} {
            set same_size [[ord::get_db] findMaster ${old_size}_ASAP7_75t_SL]
            if {$same_size eq "NULL"} {
                set same_size [[ord::get_db] findMaster $old]
            }
            $inst swapMaster $same_size
            incr resized
        }
    }
    puts "threshold swaps that changed a cell's size, taken back to its own size: $resized"
}
report_stage "setup repaired by threshold swaps" $results/route/5_3_setup.rpt

# Repair what the swaps left under the margin with sizes and buffers, and route the changes.
if {[info exists setup_eco_margin] && [sta::worst_slack -max] < $setup_eco_margin} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_eco_margin
    detailed_placement
    global_connect
    global_route -end_incremental
    route_changes $results/route/5_3_setup.drc.rpt
    report_stage "setup repaired on the routes" $results/route/5_3_setup.rpt
}
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $results/route/5_3_setup.paths.rpt

write_stage $results/route/5_3_setup
