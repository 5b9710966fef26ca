# Fill and final database

source [file dirname [info script]]/common.tcl
open_stage $::env(FLOW_ROUTED)

# Fill the rows with filler cells alone: decap cells added after routing can break the spacing
# to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "power grid $net connected"
}

write_stage $results/final/6_final
write_verilog $results/final/6_final.v
puts "wrote $results/final/6_final.v from $::env(FLOW_ROUTED)"
