# Flat timing across the engine boundary

source [file join [file dirname [info script]] timing_setup.tcl]

set engines $::env(CHECK_ENGINES)
set path_count 10

# Read a figure from the text of a report.
proc figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        cannot_run "no figure in the output of '$command': [string trim $text]"
    }
    return $value
}

# measure the whole design
set setup_wns [figure {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
set setup_tns [figure {report_tns -max -digits 3} {tns max (\S+)}]
set hold_wns [figure {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
set hold_tns [figure {report_tns -min -digits 3} {tns min (\S+)}]
say [format "%-34s %12s %14s" "flat $mode $corner" "worst ps" "total ps"]
say [format "%-34s %12.1f %14.1f" setup $setup_wns $setup_tns]
say [format "%-34s %12.1f %14.1f" hold $hold_wns $hold_tns]
foreach {check delay} {setup max hold min} {
    set paths [lmap end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }]
    if {[llength $paths]} {
        lassign [lindex [lsort -real -index 0 $paths] 0] slack start finish
        say [format "worst %s path %.1f ps: %s -> %s" $check $slack $start $finish]
    }
}

# list the paths across the engine boundary
set boundary {}
foreach engine $engines {
    set pins [get_pins -quiet $engine/*]
    if {![llength $pins]} {
        cannot_run "no pins on engine instance $engine"
    }
    lappend boundary {*}$pins
}
set table [open $results/boundary_paths_${mode}_$corner.tsv w]
puts $table "# $mode $corner, $parasitics_tag"
puts $table "check\tslack_ps\tstartpoint\tendpoint"
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count -endpoint_path_count 1]
    if {![llength $ends]} {
        cannot_run "no $check path crosses the engine boundary"
    }
    set paths [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }]
    say "worst $check paths across the engine boundary"
    foreach path [lsort -real -index 0 $paths] {
        lassign $path slack start finish
        puts $table "$check\t[format %.2f $slack]\t$start\t$finish"
        say [format "  %9.1f ps  %s -> %s" $slack $start $finish]
    }
}
close $table
foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -through $boundary -path_delay $delay -fields {slew capacitance input_pin} -digits 1}
    set handle [open $results/boundary_${check}_${mode}_$corner.rpt w]
    puts $handle "$mode $corner, $parasitics_tag"
    puts $handle $text
    close $handle
}

# judge the slack
set misses {}
if {$setup_wns < 0} {
    lappend misses "setup [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
    lappend misses "hold [format %.1f $hold_wns] ps"
}
if {[llength $misses]} {
    say "FAIL flat timing $mode $corner: negative slack, [join $misses {, }], in [seconds_since_start] s"
    exit 1
}
say "PASS flat timing $mode $corner: no negative slack, in [seconds_since_start] s"
exit 0
