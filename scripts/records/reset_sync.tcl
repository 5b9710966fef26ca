# Core reset synchronizer's port paths

set check_start [clock milliseconds]
set corner $::env(RESET_SYNC_CORNER)
set engines $::env(RESET_SYNC_ENGINES)
set registers $::env(RESET_SYNC_REGISTERS)
set required_ports $::env(RESET_SYNC_PORTS)
set table_file $::env(RESET_SYNC_TABLE)

proc say {text} {
    puts "reset sync: $text"
    flush stdout
}

# Stop with the exit code of a measurement that could not run.
proc cannot_run {text} {
    puts "reset sync: CANNOT RUN: $text"
    flush stdout
    exit 2
}

proc seconds_since_start {} {
    format %.1f [expr {([clock milliseconds] - $::check_start) / 1000.0}]
}

# Choose the check of the corner
# Setup is read at the slow corner and hold at the fast one.
if {![dict exists {SS max FF min} $corner]} {
    cannot_run "corner $corner is neither SS nor FF"
}
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
if {![llength $registers] || ![llength $required_ports]} {
    cannot_run "no registers or no ports named"
}

# Check every input file before the long reads
set top_run $::env(RESET_SYNC_TOP_RUN)
set engine_run $::env(RESET_SYNC_ENGINE_RUN)
set timing_script $top_run/timing/func/$corner/sta.tcl
set netlists [list $engine_run/layout/final.v $top_run/layout/final.v]
set top_spef $top_run/parasitics/$corner.spef
set engine_spef $engine_run/parasitics/$corner.spef
set sdc $::env(RESET_SYNC_SDC)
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

# Find each named register
# Synthesis keeps the RTL name and appends the flop's kind, as in u_core_reset.stage2$_DFF_P_.
set register_names [lmap cell [all_registers -cells] { get_full_name $cell }]
foreach register $registers {
    set found {}
    foreach name $register_names {
        if {$name eq $register || [string first "$register\$" $name] == 0 || [string first "${register}_reg" $name] == 0} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        cannot_run "[llength $found] registers match $register[expr {[llength $found] ? ": [join $found {, }]" : ""}]"
    }
    dict set cell_of $register [get_cells [lindex $found 0]]
    say "$register is [lindex $found 0], a [get_property [dict get $cell_of $register] ref_name]"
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
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {![info exists ::mean_arrival(core_clk)]} {
    cannot_run "the constraints set no mean clock arrival for core_clk"
}
set mean [format %.2f $::mean_arrival(core_clk)]
say "canberra_fec func $corner, $unannotated drivers unannotated, core_clk mean arrival $mean ps, loaded in [seconds_since_start] s"

# Give the launch and capture pins of a path end.
proc path_pins {end} {
    set points [get_property $end points]
    if {![llength $points]} {
        cannot_run "a path to [get_full_name [$end pin]] has no points"
    }
    list [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [$end pin]]
}

# Take the top's worst path of the check
# Its figures are read at once, since a later search frees the path ends of an earlier one.
set top_worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    cannot_run "no $check path in the top"
}
lassign [path_pins [lindex $ends 0]] top_start top_end
set top_path_slack [sta::time_sta_ui [[lindex $ends 0] slack]]
if {abs($top_path_slack - $top_worst) > 0.01} {
    cannot_run "the worst $check path reads $top_path_slack ps, the timer's worst slack $top_worst ps"
}
say [format "top worst %s slack %+.2f ps, %s to %s" $check $top_worst $top_start $top_end]

set table [open $table_file w]
puts $table "# canberra_fec func $corner $check, sign-off parasitics [file tail $top_run]/$corner.spef\
    [file tail $engine_run]/$corner.spef, core_clk mean arrival $mean ps"
puts $table [join {corner check register instance master port slack_ps start_pin end_pin top_worst_ps top_start_pin top_end_pin} \t]

# Time every output port that each register reaches
# The fanout follows the arcs that the timer keeps under the held scan and test inputs, so a port
# reached only in test mode is left to the shift mode's checks.
foreach register $registers {
    set cell [dict get $cell_of $register]
    set instance [get_full_name $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set ports {}
    foreach leaf [get_fanout -from $outputs -flat -endpoints_only] {
        if {[get_property $leaf is_port] && [get_property $leaf direction] eq "output"} {
            lappend ports [get_full_name $leaf]
        }
    }
    set ports [lsort -unique $ports]
    foreach port $required_ports {
        if {$port ni $ports} {
            cannot_run "$instance reaches no port $port, only [expr {[llength $ports] ? [join $ports {, }] : {none}}]"
        }
    }
    say "$instance reaches [llength $ports] output ports: [join $ports {, }]"
    foreach port $ports {
        set ends [find_timing_paths -from $cell -to [get_ports $port] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            cannot_run "no constrained $check path from $instance to $port"
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            cannot_run "the $check path from $instance to $port has no finite slack ($slack)"
        }
        lassign [path_pins $end] start_pin end_pin
        if {[string first $instance/ $start_pin] != 0 || $end_pin ne $port} {
            cannot_run "the $check path from $instance to $port runs from $start_pin to $end_pin"
        }
        puts $table [join [list $corner $check $register $instance [get_property $cell ref_name] $port \
            [format %.2f $slack] $start_pin $end_pin [format %.2f $top_worst] $top_start $top_end] \t]
        say [format "%s to %s, worst %s slack %+.2f ps" $instance $port $check $slack]
    }
}
puts $table "# end"
close $table
say "wrote [file normalize $table_file] in [seconds_since_start] s"
exit 0
