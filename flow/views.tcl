# Abstract and timing view of a hardened level, one corner a session

set corner $::env(FLOW_CORNER)
source [file dirname [info script]]/common.tcl
set source_stage $::env(FLOW_VIEW_SOURCE)
open_stage $source_stage

# Time with the built tree and the extracted wires, read ahead of the constraints, which have no
# driving cells.
set ::clock_tree_built 1
read_spef $::env(FLOW_VIEW_PARASITICS)
read_mode_sdc func $::env(FLOW_SDC_VIEW)
set_propagated_clock [all_clocks]

# write the views
file mkdir $results/views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $results/views/${top_module}_$corner.lib
puts "wrote $results/views/${top_module}_$corner.lib from $source_stage"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$top_module.lef
    puts "wrote $results/views/$top_module.lef"
}
