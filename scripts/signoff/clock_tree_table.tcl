# Clock tree table, flat across the hierarchy

source [file join [file dirname [info script]] timing_setup.tcl]

set port clk
if {$port ni [clock_ports]} {
    cannot_run "the constraints define no clock on port $port"
}

# Give the early and late arrival of a rising clock at a pin or port.
proc rise_arrival {object} {
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        return {}
    }
    list $early $late
}

# Give the pessimism that a common pin removes, the smaller of its two edges, as the clock
# insertion script takes it.
proc common_credit {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin is_port]} {
        return 0.0
    }
    set credit {}
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {[string is double -strict $late] && abs($late) < 1e9} {
            lappend credit [expr {$late - $early}]
        }
    }
    if {![llength $credit]} {
        return 0.0
    }
    tcl::mathfunc::min {*}$credit
}

# Find the derates of the corner. The long-life constraints leave them in global variables.
foreach name {cell_late cell_early} {
    if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
        cannot_run "the constraints leave no $name derate to record"
    }
}

# walk the tree
set walk [clock_tree $port]
set driver [dict get $walk driver]
set sinks {}
foreach pin [dict get $walk sinks] {
    dict set sinks [get_full_name $pin] 1
}
set tree {}
foreach pin [dict get $walk tree] {
    dict set tree [get_full_name $pin] 1
}
if {![dict size $sinks]} {
    cannot_run "clock port $port reaches no register or macro"
}
say "clock port $port: [dict size $sinks] sinks, [dict size $tree] tree pins, [dict size $driver] pins below the port"

# Read the derated arrivals of every pin in the order of the walk, then the same arrivals with
# unit derates. Only hierarchical pins may lack an arrival of their own.
set port_time [rise_arrival [get_ports $port]]
if {![llength $port_time]} {
    cannot_run "no clock arrival at port $port"
}
set rows {}
set counts {sink 0 input 0 output 0 hierarchical 0}
dict for {name parent} $driver {
    set pin [get_pins $name]
    if {[dict exists $sinks $name]} {
        set kind sink
    } elseif {[dict exists $tree $name]} {
        set kind [get_property $pin direction]
    } elseif {[get_property $pin is_hierarchical]} {
        set kind hierarchical
    } else {
        cannot_run "pin $name is neither sink, tree pin nor hierarchical pin"
    }
    dict incr counts $kind
    set time [rise_arrival $pin]
    if {![llength $time] && $kind ne "hierarchical"} {
        cannot_run "no clock arrival at $kind pin $name"
    }
    set cell [expr {$kind eq "hierarchical" ? [get_property [get_cells -of_objects $pin] ref_name] : [master_of $pin]}]
    dict set rows $name [list $parent $kind $cell $time [common_credit $name]]
}

# The unit derates stay in this session alone, so that the nominal columns give each path's
# delay as the early and late delay calculations see it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
say "read [dict size $rows] derated arrivals, now reading them again with unit derates"

# Name the table of a corner other than SS by that corner.
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
set table_name $results/clock_tree$suffix.tsv
set table [open $table_name w]
set stage [expr {[info exists ::env(SIGNOFF_STAGE)] ? $::env(SIGNOFF_STAGE) : "final"}]
puts $table "# corner $corner mode $mode parasitics $::env(CHECK_PARASITIC_KIND) stage $stage port $port"
puts $table "# derate late [format %.4f $::cell_late] early [format %.4f $::cell_early]"
puts $table "pin\tparent\tkind\tcell\tearly_ps\tlate_ps\tcredit_ps\tnominal_early_ps\tnominal_late_ps"
proc figures {args} {
    join [lmap value $args {format %.3f $value}] \t
}

# write the port and every pin below it
set nominal [rise_arrival [get_ports $port]]
puts $table "$port\t-\tport\t-\t[figures {*}$port_time 0.0 {*}$nominal]"
set missing 0
dict for {name row} $rows {
    lassign $row parent kind cell time credit
    set nominal [rise_arrival [get_pins $name]]
    if {![llength $time]} {
        incr missing
        puts $table "$name\t$parent\t$kind\t$cell\t-\t-\t-\t-\t-"
        continue
    }
    if {![llength $nominal]} {
        cannot_run "no clock arrival at $kind pin $name with unit derates"
    }
    puts $table "$name\t$parent\t$kind\t$cell\t[figures {*}$time $credit {*}$nominal]"
}
close $table
say "wrote [dict get $counts sink] sinks, [dict get $counts input] cell inputs, [dict get $counts output] cell outputs and [dict get $counts hierarchical] hierarchical pins ($missing without arrival)"
say "table in $table_name"
say "PASS clock tree table, in [seconds_since_start] s"
exit 0
