# Timing of the final database at one corner

set corner $::env(FLOW_CORNER)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
open_stage $results/final/6_final.odb
set ::clock_tree_built 1
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_propagated_clock [all_clocks]

# extract the wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/6_final_$corner.spef
read_spef $results/final/6_final_$corner.spef

# report the tree, the slack and the limits
set stem $results/final/6_final_$corner
report_clock_tree $stem.clock.rpt
report_stage "final, extracted" $stem.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $stem.paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $stem.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.rpt
puts "wrote the reports $stem.*"
