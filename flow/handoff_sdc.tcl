# Hand-off constraints of a level in one mode and corner

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
source [file dirname [info script]]/common.tcl
open_stage $::env(FLOW_VIEW_SOURCE)
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff

# Read the mode with the built tree and its extracted wires, so that the port budgets take their
# reference pins as sign-off does.
set ::clock_tree_built 1
read_spef $::env(FLOW_VIEW_PARASITICS)
read_mode_sdc $mode $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]

# write the resolved constraints
write_sdc -digits 4 $handoff/${top_module}.$mode.$corner.sdc
puts "wrote $handoff/${top_module}.$mode.$corner.sdc"
