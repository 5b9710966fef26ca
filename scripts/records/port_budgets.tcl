# Engine port hold budgets, flat across the hierarchy

set check_start [clock milliseconds]
set corner $::env(BUDGET_CORNER)
set engines $::env(BUDGET_ENGINES)
set table_file $::env(BUDGET_TABLE)
set path_count 40

proc say {text} {
    puts "budget: $text"
    flush stdout
}

# Stop with the exit code of a measurement that could not run.
proc cannot_run {text} {
    puts "budget: CANNOT RUN: $text"
    flush stdout
    exit 2
}

proc seconds_since_start {} {
    format %.1f [expr {([clock milliseconds] - $::check_start) / 1000.0}]
}

# Check every input file before the long reads
set top_run $::env(BUDGET_TOP_RUN)
set engine_run $::env(BUDGET_ENGINE_RUN)
set timing_script $top_run/timing/func/$corner/sta.tcl
set netlists [list $engine_run/layout/final.v $top_run/layout/final.v]
set top_spef $top_run/parasitics/$corner.spef
set engine_spef $engine_run/parasitics/$corner.spef
set sdc $::env(BUDGET_SDC)
foreach file [list $timing_script {*}$netlists $top_spef $engine_spef $sdc] {
    if {![file isfile $file]} {
        cannot_run "missing $file"
    }
}

# Take the cell libraries that sign-off timed the top with
# The engine's own view is left out, since the engine comes in as its netlist.
set handle [open $timing_script]
set script_text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script_text -> library_list] || [catch {llength $library_list}]} {
    cannot_run "no library list in $timing_script"
}
set libraries {}
foreach library $library_list {
    if {[string match fec_engine_*.lib [file tail $library]]} {
        continue
    }
    if {![file isfile $library]} {
        cannot_run "missing library $library, named in $timing_script"
    }
    lappend libraries $library
}
if {[llength $libraries] < 10} {
    cannot_run "only [llength $libraries] libraries in $timing_script"
}

# Read the cells and both netlists
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design canberra_fec
foreach engine $engines {
    set instance [get_cells -quiet $engine]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "fec_engine"} {
        cannot_run "$engine is no fec_engine instance"
    }
}

# Read the parasitics, the engine's once for every copy
read_spef $top_spef
foreach engine $engines {
    read_spef -path $engine $engine_spef
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    cannot_run "no parasitic annotation summary"
}

# Constrain as sign-off does
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "canberra_fec func $corner, $unannotated drivers unannotated, loaded in [seconds_since_start] s"

# Measure each engine's mean clock arrival
# The memories' clock pins are no registers of the tree, as in the budgets' reference.
set memories [lmap cell [get_lib_cells -quiet {*/fakeram* */fakeregfile*}] { get_name $cell }]
set latencies [::clock_arrival::latencies $memories]
if {![dict exists $latencies core_clk]} {
    cannot_run "core_clk reaches no register"
}
foreach engine $engines {
    set times {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {[string first $engine/ [get_full_name $pin]] == 0} {
            lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
        }
    }
    if {[llength $times] < 7000} {
        cannot_run "$engine has [llength $times] clocked registers"
    }
    dict set mean $engine [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    say [format "%s mean clock arrival %.1f ps over %d registers" $engine [dict get $mean $engine] [llength $times]]
}

# Give the earliest arrival of core_clk's data over a list of pins.
# The APB clock launches scan_en as well, and its arrivals are left out.
proc earliest {pins} {
    set found {}
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge min]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ \S+ core_clk [v^] } [$path tag]]} {
                        lappend found [sta::time_sta_ui [$path arrival]]
                    }
                }
                $paths finish
            }
        }
    }
    if {![llength $found]} {
        return ""
    }
    tcl::mathfunc::min {*}$found
}

# Give the driver of an engine pin's net and its loads, on the top's side and the engine's.
proc neighbours {pin} {
    set name [get_full_name $pin]
    set drivers {}
    foreach leaf [get_fanin -to $pin -flat -pin_levels 1] {
        set port [get_property $leaf is_port]
        set direction [get_property $leaf direction]
        if {$port && $direction eq "input" || !$port && $direction eq "output"} {
            lappend drivers $leaf
        }
    }
    set loads {}
    foreach leaf [get_fanout -from $pin -flat -pin_levels 1] {
        set port [get_property $leaf is_port]
        set direction [get_property $leaf direction]
        if {[get_full_name $leaf] ne $name && ($port && $direction eq "output" || !$port && $direction eq "input")} {
            lappend loads $leaf
        }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} {
        cannot_run "$name has [llength $drivers] drivers and [llength $loads] loads"
    }
    if {[get_property $pin direction] eq "input"} {
        return [list $drivers $loads]
    }
    list $loads $drivers
}

proc group_of {port} {
    switch -glob -- $port {
        scan_en { return scan_en }
        scan_in* { return scan_in }
        scan_out* { return scan_out }
        in_ready { return in_ready }
        out_data* - out_valid { return out_data }
        mon_* { return mon }
    }
    return ""
}

set table [open $table_file w]
puts $table "# canberra_fec func $corner, sign-off parasitics [file tail $top_run]/$corner.spef\
    [file tail $engine_run]/$corner.spef"
puts $table [join {corner kind group engine pin top_ps engine_ps credited_ps paths capture} \t]
foreach engine $engines {
    puts $table [join [list $corner mean - $engine $engine/clk [format %.2f [dict get $mean $engine]] - - - -] \t]
}

# Give the row of a scan input: its earliest arrival on both sides of the boundary.
proc input_row {engine pin} {
    lassign [neighbours $pin] top_pins engine_pins
    set top [earliest $top_pins]
    set inside [earliest $engine_pins]
    if {$top eq "" || $inside eq ""} {
        cannot_run "no arrival next to [get_full_name $pin]"
    }
    set reference [dict get $::mean $engine]
    set port [string range [get_full_name $pin] [string length $engine/] end]
    list $::corner input [group_of $port] $engine [get_full_name $pin] [format %.2f [expr {$top - $reference}]] \
        [format %.2f [expr {$inside - $reference}]] - [llength $engine_pins] -
}

# Give the latest change at each side of an output pin that its captures still hold against.
# A point's latest change is its arrival less the path's hold slack.
proc output_requirement {pin top_pins engine_pins} {
    set top_names [lmap leaf $top_pins { get_full_name $leaf }]
    set engine_names [lmap leaf $engine_pins { get_full_name $leaf }]
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count $::path_count \
        -endpoint_path_count 2 -unique_paths_to_endpoint]
    set top ""
    set inside ""
    set capture ""
    foreach end $ends {
        set slack [get_property $end slack]
        foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            set latest [expr {[get_property $point arrival] - $slack}]
            if {$name in $top_names && ($top eq "" || $latest > $top)} {
                set top $latest
                set capture [get_full_name [get_property $end endpoint]]
            }
            if {$name in $engine_names && ($inside eq "" || $latest > $inside)} {
                set inside $latest
            }
        }
    }
    list $top $inside [llength $ends] $capture
}

# Measure every output without the credit for the common clock path
set outputs {}
foreach engine $engines {
    foreach pin [get_pins $engine/* -filter "direction == output"] {
        set port [string range [get_full_name $pin] [string length $engine/] end]
        if {[group_of $port] eq ""} {
            cannot_run "output $port belongs to no group"
        }
        lappend outputs [list $engine $port $pin {*}[neighbours $pin]]
    }
}
sta::set_crpr_enabled 0
foreach output $outputs {
    lassign $output engine port pin top_pins engine_pins
    dict set plain $engine/$port [output_requirement $pin $top_pins $engine_pins]
}
say "measured [llength $outputs] outputs without the common path credit in [seconds_since_start] s"
sta::set_crpr_enabled 1
set no_capture 0
foreach output $outputs {
    lassign $output engine port pin top_pins engine_pins
    lassign [dict get $plain $engine/$port] top inside paths capture
    set reference [dict get $mean $engine]
    if {!$paths} {
        incr no_capture
        puts $table [join [list $corner output [group_of $port] $engine $engine/$port none none none 0 -] \t]
        continue
    }
    if {$top eq "" || $inside eq ""} {
        cannot_run "the hold paths through $engine/$port pass no leaf pin beside it"
    }
    set credited [lindex [output_requirement $pin $top_pins $engine_pins] 0]
    if {$credited eq ""} {
        cannot_run "no hold path through $engine/$port with the common path credit"
    }
    set figures [lmap time [list $top $inside $credited] { format %.2f [expr {$time - $reference}] }]
    puts $table [join [list $corner output [group_of $port] $engine $engine/$port {*}$figures $paths $capture] \t]
}
say "measured [llength $outputs] outputs with the credit in [seconds_since_start] s, $no_capture without a capture"

# Measure the scan inputs
# The functional constraints hold scan_en at 0, which stops its arrivals, so its case goes last.
set scan_inputs {}
foreach engine $engines {
    foreach pin [get_pins [list $engine/scan_in* $engine/scan_en]] {
        lappend scan_inputs $engine $pin
    }
}
sta::worst_slack_cmd min
foreach {engine pin} $scan_inputs {
    if {[group_of [get_name $pin]] eq "scan_in"} {
        puts $table [join [input_row $engine $pin] \t]
    }
}
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd min
foreach {engine pin} $scan_inputs {
    if {[group_of [get_name $pin]] eq "scan_en"} {
        puts $table [join [input_row $engine $pin] \t]
    }
}
puts $table "# end"
close $table
say "wrote [file normalize $table_file] in [seconds_since_start] s"
exit 0
