# Hold repair at the fast corner after the tree

set corner FF
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
open_stage $results/cts/4_1_tree.odb
set ::clock_tree_built 1
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use [concat $dont_use $tree_dont_use]
run_hook repair
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
run_hook clock_wires
estimate_parasitics -placement
read_mode_sdc_on_wires func $::env(FLOW_SDC_FUNC)
report_stage "clock tree, before repair at $corner" $results/cts/4_cts.before.rpt

# Repair hold alone: setup binds at the slow corner, which the routing stage repairs again.
repair_timing -hold -hold_margin [dict get $hold_margin $corner]
detailed_placement
global_connect

# report the tree and timing
estimate_parasitics -placement
report_clock_tree $results/cts/4_cts.clock_$corner.rpt
report_stage "clock tree, hold repaired at $corner" $results/cts/4_cts.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $results/cts/4_cts.hold_paths.rpt
check_placement -verbose

write_stage $results/cts/4_cts
