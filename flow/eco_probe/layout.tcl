# Placement, routing and fill of the ECO probe

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../stages.tcl
open_stage $results/floorplan/2_spares.odb

# place
global_placement -density $place_density
detailed_placement
check_placement -verbose
write_stage $results/place/3_place

# route
file mkdir $results/route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
global_route -verbose
detailed_route -output_drc $results/route/5_route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
set handle [open $results/route/5_route.drc.rpt]
set markers [regexp -all -- {violation type:} [read $handle]]
close $handle
if {$markers > 0} {
    error "$markers routing markers left, see $results/route/5_route.drc.rpt"
}
write_stage $results/route/5_route

# fill and write the base
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "power grid $net connected"
}
write_stage $results/final/6_final
write_verilog $results/final/6_final.v
puts "wrote $results/final/6_final.v"
