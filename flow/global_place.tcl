# Global placement with scan stitching by location

source [file dirname [info script]]/common.tcl
open_stage $results/floorplan/2_spares.odb
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use $dont_use
run_hook repair

# Fix the registers that the level places by hand
if {[info exists reset_synchronizer_place]} {
    source [file dirname [info script]]/reset_place.tcl
}

# place for the flop locations
global_placement -density $place_density

# stitch the chains
source [file dirname [info script]]/scan_stitch.tcl
set chain_file [open $results/place/scan_chains.txt w]
puts $chain_file "# Scan chains of $level in shift order, written by the placement stage"
foreach chain $chain_report {
    lassign $chain scan_in scan_out clock order
    puts $chain_file "chain $scan_in $scan_out $clock [llength $order]"
    foreach name $order {
        puts $chain_file "  $name"
    }
}
close $chain_file

# place again for timing with the chains in
global_placement -density $place_density -timing_driven -routability_driven -incremental \
    -keep_resize_below_overflow $keep_resize_below_overflow

# Put the spare groups in now, where the level sets spare_after_global: the placement above then
# does not depend on where they stand, and the detailed placement moves the cells off them.
if {[info exists spare_after_global] && $spare_after_global} {
    source [file dirname [info script]]/stages.tcl
    source [file dirname [info script]]/spare_groups.tcl
    global_connect
    puts "spares: [llength $groups] groups, $total cells after the global placement, flops clocked from $spare_clock_port"
    write_report $results/place/3_1_spares.txt $report
}

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

write_stage $results/place/3_1_global
