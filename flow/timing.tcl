# Timing of a routed database at one corner

set corner $::env(FLOW_CORNER)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
if {[info exists ::env(FLOW_TIMING_DATABASE)]} {
    set database $::env(FLOW_TIMING_DATABASE)
    set stage_name [file tail [file rootname $database]]
} else {
    set database $results/final/6_final.odb
    set stage_name final
}
open_stage $database
set ::clock_tree_built 1

# Read the extracted wires before the constraints, whose port budgets count from the registers'
# clock arrivals on them.
read_spef $::env(FLOW_SPEF)
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_propagated_clock [all_clocks]
run_hook signoff_timing

# report the tree, the slack and the limits
set stem [file rootname $database]_$corner
report_clock_tree $stem.clock.rpt
report_stage "$stage_name, extracted" $stem.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $stem.paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $stem.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.rpt
puts "wrote the reports $stem.*"
