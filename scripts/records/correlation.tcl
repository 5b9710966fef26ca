# Flow timing at sign-off's worst endpoints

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

# Report each endpoint's worst path
set side [expr {$corner eq "FF" ? "min" : "max"}]
set handle [open $::env(CORRELATION_ENDPOINTS)]
set endpoints [split [string trim [read $handle]] \n]
close $handle
set out_file $::env(CORRELATION_OUT)
close [open $out_file w]
set reported 0
foreach endpoint $endpoints {
    set pattern [string map {[ \\[ ] \\]} $endpoint]
    set target [get_ports -quiet $pattern]
    if {[llength $target] == 0} {
        set target [get_pins -quiet $pattern]
    }
    if {[llength $target] != 1} {
        error "endpoint $endpoint matches [llength $target] pins or ports"
    }
    set out [open $out_file a]
    puts $out "endpoint $endpoint"
    close $out
    report_checks -path_delay $side -to $target -format full_clock_expanded -fields {slew capacitance} \
        -digits 2 >> $out_file
    incr reported
}
puts "correlation: $reported endpoints at $corner by $method into $::env(CORRELATION_OUT)"
