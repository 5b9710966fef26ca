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
    set handle [open $::env(CORRELATION_PORTS)]
    set lines [lassign [split [string trim [read $handle]] \n] header]
    close $handle
    if {![regexp {^count\t(\d+)$} $header -> count]} {
        error "$::env(CORRELATION_PORTS) begins without a count"
    }

    # Count the port paths of each clock the design has, up to the number asked
    set ports_file $::env(CORRELATION_PORTS_OUT)
    set out [open $ports_file w]
    set paths {}
    foreach line $lines {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            ports {
                lassign [lrange $fields 1 end] group clock names
                set ports [get_ports -quiet [lmap name [split $names " "] {string map {[ \\[ ] \\]} $name}]]
                if {[llength $ports] == 0} {
                    error "no $group port of $clock found in the design"
                }
                if {$group eq "input"} {
                    set found 0
                    foreach end [sta::find_timing_paths -path_delay $side -from $ports -group_path_count 1000] {
                        if {![[$end pin] is_top_level_port]} {
                            incr found
                        }
                    }
                } else {
                    set found [llength [sta::find_timing_paths -path_delay $side -to $ports -group_path_count 1000]]
                }
                puts $out "design\t$group\t$clock\t[expr {min($found, $count)}]"
            }
            path {
                lappend paths [lrange $fields 1 end]
            }
            default {
                error "$::env(CORRELATION_PORTS): unparsed line: $line"
            }
        }
    }
    close $out

    # Report each port path from its start point to its end point
    set reported 0
    foreach path $paths {
        lassign $path group clock start end
        set from [find_point $start]
        set to [find_point $end]
        set out [open $ports_file a]
        puts $out "path\t$group\t$clock\t$start\t$end"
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
