# Global placement with scan stitching by location

source [file dirname [info script]]/common.tcl
open_stage $results/floorplan/2_spares.odb
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use $dont_use
run_hook repair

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

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

write_stage $results/place/3_1_global
