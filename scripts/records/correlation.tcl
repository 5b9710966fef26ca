# Flow timing at sign-off's worst endpoints and port paths

set corner $::env(FLOW_CORNER)
source $::env(FLOW_SCRIPTS)/common.tcl
open_stage $::env(CORRELATION_DATABASE)
set ::clock_tree_built 1

# Time as the flow of the chosen release does
set method $::env(CORRELATION_METHOD)
if {$method eq "extraction_first"} {
    read_spef $::env(CORRELATION_SPEF)
    read_mode_sdc func $::env(FLOW_SDC_FUNC)
    set_propagated_clock [all_clocks]
    run_hook signoff_timing
} elseif {$method eq "constraints_first"} {
    read_mode_sdc func $::env(FLOW_SDC_FUNC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CORRELATION_OUT).spef
    read_spef $::env(CORRELATION_OUT).spef
} else {
    error "unknown method $method"
}

# Find a name as a port, else as a pin
proc find_point {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
        set found [get_pins -quiet $pattern]
    }
    if {[llength $found] != 1} {
        error "$name matches [llength $found] pins or ports"
    }
    return $found
}

# Report each endpoint's worst path
set side [expr {$corner eq "FF" ? "min" : "max"}]
set handle [open $::env(CORRELATION_ENDPOINTS)]
set endpoints [split [string trim [read $handle]] \n]
close $handle
set out_file $::env(CORRELATION_OUT)
close [open $out_file w]
set reported 0
foreach endpoint $endpoints {
    set target [find_point $endpoint]
    set out [open $out_file a]
    puts $out "endpoint $endpoint"
    close $out
    report_checks -path_delay $side -to $target -format full_clock_expanded -fields {slew capacitance} \
        -digits 2 >> $out_file
    incr reported
}
puts "correlation: $reported endpoints at $corner by $method into $::env(CORRELATION_OUT)"

# Time sign-off's worst port paths by the present method only
if {$method eq "extraction_first"} {
    # Count the port paths the design has, up to the number asked
    set handle [open $::env(CORRELATION_PORTS)]
    set paths [lassign [split [string trim [read $handle]] \n] header]
    close $handle
    if {![regexp {^count\t(\d+)$} $header -> count]} {
        error "$::env(CORRELATION_PORTS) begins without a count"
    }
    set ports_file $::env(CORRELATION_PORTS_OUT)
    set inputs 0
    foreach end [sta::find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -group_path_count 1000] {
        if {![[$end pin] is_top_level_port]} {
            incr inputs
        }
    }
    set outputs [llength [sta::find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000]]
    set out [open $ports_file w]
    puts $out "design input [expr {min($inputs, $count)}]"
    puts $out "design output [expr {min($outputs, $count)}]"
    close $out

    # Report each port path from its start point to its end point
    set reported 0
    foreach path $paths {
        lassign [split $path \t] group start end
        set from [find_point $start]
        set to [find_point $end]
        set out [open $ports_file a]
        puts $out "path\t$group\t$start\t$end"
        close $out
        # Sign-off names a register's output pin as the start, which -from does not take, so the
        # path is asked through it.
        set origin [expr {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $start]]] ? "-from" : "-through"}]
        report_checks -path_delay $side $origin $from -to $to -format full_clock_expanded \
            -fields {slew capacitance} -digits 2 >> $ports_file
        incr reported
    }
    puts "correlation: $reported port paths at $corner by $method into $ports_file"
}
