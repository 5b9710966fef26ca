# Spare cells in fixed groups

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stages.tcl
open_stage $results/floorplan/2_scan.odb

# A level that sets spare_after_global gets its groups at the end of the global placement
# instead, so that the placement itself does not depend on where the groups stand.
if {[info exists spare_after_global] && $spare_after_global} {
    write_report $results/floorplan/2_spares.txt [list \
        "# Spare groups of $level: placed after the global placement, listed in place/3_1_spares.txt"]
} else {
    source [file dirname [info script]]/spare_groups.tcl
    global_connect
    puts "spares: [llength $groups] groups, $total cells, flops clocked from $spare_clock_port"
    write_report $results/floorplan/2_spares.txt $report
}

# The placement stage checks the spares' rows and overlaps with every other cell placed.
write_stage $results/floorplan/2_spares
