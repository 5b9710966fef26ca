# Hand-off views of a level at one corner

set corner $::env(FLOW_CORNER)
source [file dirname [info script]]/common.tcl
set source_stage $::env(FLOW_VIEW_SOURCE)
open_stage $source_stage
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff

# Time with the built tree and this corner's extracted wires, from constraints without driving
# cells.
set ::clock_tree_built 1
read_spef $::env(FLOW_VIEW_PARASITICS)
read_mode_sdc func $::env(FLOW_SDC_VIEW)
set_propagated_clock [all_clocks]

# write the timing view
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $handoff/${top_module}_$corner.lib
puts "wrote $handoff/${top_module}_$corner.lib from $source_stage"

# write the abstract once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/${top_module}.raw.lef
    puts "wrote $handoff/${top_module}.raw.lef"
}
