# Timing repair and detailed placement

source [file dirname [info script]]/common.tcl
open_stage $results/place/3_1_global.odb
read_mode_sdc func $::env(FLOW_SDC_FUNC)
set_dont_use $dont_use
run_hook repair
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# legalize, repair setup with ideal clocks, legalize again
detailed_placement
estimate_parasitics -placement
if {[info exists place_repair_moves]} {
    repair_timing -setup -sequence [join $place_repair_moves ,]

    # Mend only the failing paths that these moves leave, a few cells at a time.
    repair_timing -setup -few_cells
} else {
    repair_timing -setup
}
detailed_placement
global_connect

# check placement and supplies
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "power grid $net connected"
}

# Every endpoint and input needs a constraint. check_setup counts an endpoint or input that
# only a set_max_delay bounds as unconstrained, so each one it lists must have no timed path
# either. Any other finding fails as it stands.
set setup_report $results/place/3_place.check_setup.rpt
check_setup -verbose > $setup_report
set gaps {}
set finding {}
set handle [open $setup_report]
foreach line [split [read $handle] \n] {
    if {[regexp {^\S} $line]} {
        set finding $line
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        if {[string match "*input ports missing*" $finding]} {
            set paths [find_timing_paths -from [get_ports $name] -path_delay max]
        } elseif {[string match "*unconstrained endpoints*" $finding] \
            || [string match "*output ports missing*" $finding]} {
            set pin [get_pins -quiet $name]
            set paths [find_timing_paths -to [expr {[llength $pin] ? $pin : [get_ports $name]}] -path_delay max]
        } else {
            set paths {}
        }
        if {[llength $paths] == 0} {
            lappend gaps "$finding $name"
        }
    }
}
close $handle
if {[llength $gaps] > 0} {
    puts [join $gaps \n]
    error "[llength $gaps] gaps in the constraints, see $setup_report"
}
puts "constraints: every endpoint and input is timed"

# report timing, area and cells
estimate_parasitics -placement
set report $results/place/3_place.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $results/place/3_place.paths.rpt
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lines [list \
    [format "stage            place (ideal clocks, func mode, corner %s)" $corner] \
    [format "worst slack      %.1f ps" [sta::worst_slack -max]] \
    [format "total negative   %.1f ps" [sta::total_negative_slack -max]] \
    [format "cells            %d (taps and macros aside), %.1f um2" $cells $cell_area] \
    [format "utilization      %.2f%% of %.1f um2 (cells, taps and macros)" \
        [expr {100.0 * $all_area / $core_area}] $core_area]]
set chains [open $results/place/scan_chains.txt]
foreach line [split [read $chains] \n] {
    if {[string match "chain *" $line]} {
        lappend lines [format "scan %s" [lrange $line 1 end]]
    }
}
close $chains
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_cell_usage -verbose > $results/place/3_place.cells.rpt

write_stage $results/place/3_place
write_verilog $results/place/3_place.v
