# Failing setup paths of one timing session

set check_start [clock milliseconds]
set session $::env(PATHS_SESSION)
set top $::env(PATHS_TOP)
set report_file $::env(PATHS_REPORT)
set engine_view $::env(PATHS_ENGINE_VIEW)
set engines $::env(PATHS_ENGINES)
set path_count 5000
set worst_count 20

proc say {text} {
    puts "paths: $text"
    flush stdout
}

# Stop with the exit code of a session that could not run.
proc cannot_run {text} {
    puts "paths: CANNOT RUN: $text"
    flush stdout
    exit 2
}

proc seconds_since_start {} {
    format %.1f [expr {([clock milliseconds] - $::check_start) / 1000.0}]
}

# Check every input file before the long reads
set timing_script $::env(PATHS_TIMING_SCRIPT)
set netlists $::env(PATHS_NETLISTS)
set sdc $::env(PATHS_SDC)
set inputs [list $timing_script {*}$netlists $sdc]
foreach {path spef} $::env(PATHS_PARASITICS) {
    lappend inputs $spef
}
if {$engine_view ne ""} {
    lappend inputs $engine_view
}
foreach file $inputs {
    if {![file isfile $file]} {
        cannot_run "missing $file"
    }
}

# Take the cell libraries that sign-off timed the level with
# Sign-off's copies of the sequential libraries drop the condition on the clock gates' output
# arc, which the held scan enable would otherwise turn off, so its list is used as it stands.
# The engine's view comes from the build rather than the path that sign-off recorded.
set handle [open $timing_script]
set script_text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script_text -> library_list] || [catch {llength $library_list}]} {
    cannot_run "no library list in $timing_script"
}
set libraries {}
set views 0
foreach library $library_list {
    if {[string match fec_engine_*.lib [file tail $library]]} {
        incr views
        if {$engine_view ne ""} {
            lappend libraries $engine_view
        }
        continue
    }
    if {![file isfile $library]} {
        cannot_run "missing library $library, named in $timing_script"
    }
    lappend libraries $library
}
if {[llength $libraries] < 15} {
    cannot_run "only [llength $libraries] libraries in $timing_script"
}
if {$engine_view ne "" && $views != 1} {
    cannot_run "$timing_script names $views engine views, not one"
}

# Read the cells and the netlists
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top
foreach engine $engines {
    set instance [get_cells -quiet $engine]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fec_engine"} {
        cannot_run "$engine is no fec_engine instance"
    }
    set hierarchical [get_property $instance is_hierarchical]
    if {$hierarchical != ($engine_view eq "")} {
        cannot_run "$engine is [expr {$hierarchical ? {a netlist} : {a view}}] in a session that wants the other"
    }
}

# Read the parasitics, "." for the top and an instance path for each engine
foreach {path spef} $::env(PATHS_PARASITICS) {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    cannot_run "no parasitic annotation summary"
}

# Constrain as sign-off does
foreach variable {SIGNOFF_ROLE SIGNOFF_MODE SIGNOFF_CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        cannot_run "no $variable in the environment"
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set period [get_property [get_clocks core_clk] period]
say "$session: $top $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER), core_clk $period ps, $unannotated drivers unannotated, loaded in [seconds_since_start] s"

# Take the timer's totals
# They go first because a later search frees the path ends of an earlier one.
set total_negative [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set violating [sta::endpoint_violation_count max]

# Find the worst path of every endpoint
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set kept {}
set failing {}
set rank 0
foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < 0} {
        lappend failing $end
    }
    if {$slack < 0 || $rank < $worst_count} {
        lappend kept $end
    }
    incr rank
}

# Compare the failing endpoints with the timer's totals
# A search that keeps too few paths per group falls short of the timer's count and stops here.
set per_endpoint {}
foreach end $failing {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $per_endpoint $pin] || $slack < [dict get $per_endpoint $pin]} {
        dict set per_endpoint $pin $slack
    }
}
set summed [tcl::mathop::+ 0.0 {*}[dict values $per_endpoint]]
if {[dict size $per_endpoint] != $violating || abs($summed - $total_negative) > 0.01 * [dict size $per_endpoint] + 0.01} {
    cannot_run "the search found [dict size $per_endpoint] failing endpoints summing to $summed ps, the timer counts $violating and $total_negative ps"
}
say [format "%s: worst slack %.1f ps, %d failing endpoints, total negative slack %.1f ps" $session $worst_slack $violating $total_negative]

# Name the pin that launched a path and the pin that captured it
proc path_pins {end} {
    set points [get_property $end points]
    if {![llength $points]} {
        cannot_run "a path to [get_full_name [$end pin]] has no points"
    }
    list [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [$end pin]]
}

# Write the header, the endpoint table and the paths
set report [open $report_file w]
puts $report "# session $session"
puts $report "# top $top"
puts $report "# period_ps $period"
puts $report "# worst_slack_ps [format %.2f $worst_slack]"
puts $report "# failing_endpoints $violating"
puts $report "# total_negative_slack_ps [format %.2f $total_negative]"
puts $report "# searched_endpoints [llength $ends]"
puts $report "# table slack_ps start_pin end_pin"
foreach end $ends {
    puts $report [join [list [format %.2f [sta::time_sta_ui [$end slack]]] {*}[path_pins $end]] \t]
}
puts $report "# paths [llength $kept]"
close $report
set options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2}
sta::parse_report_path_options report_checks options full 0
sta::redirect_file_append_begin $report_file
sta::report_path_ends $kept
sta::redirect_file_end
set report [open $report_file a]
puts $report "# end"
close $report
say "$session: wrote [llength $ends] endpoints and [llength $kept] paths to [file normalize $report_file] in [seconds_since_start] s"
exit 0
