# Clock insertion at the boundary, flat across the hierarchy

source [file join [file dirname [info script]] .. signoff timing_setup.tcl]

set shares [insertion_split]
set port_limit [dict get $shares insertion_limit]
set engine_limit [dict get $shares engine_share]
set memory_masters {fakeram* fakeregfile*}
set engines $::env(CHECK_ENGINES)
set level $::env(CHECK_TOP)
set misses 0

# Give the early and late arrival of a rising clock at a pin, or nothing.
proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return {}
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        return {}
    }
    list $early $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sum up the late insertion of the sinks below a point. The boundary figure is the mean of the
# registers' midway arrivals, as the port budgets count it.
proc summary {sinks times origin} {
    set late {}
    set early {}
    set midway {}
    set register_late {}
    foreach sink $sinks {
        lassign [dict get $times $sink] sink_early sink_late
        lappend late [expr {$sink_late - [lindex $origin 1]}]
        lappend early [expr {$sink_early - [lindex $origin 0]}]
        set master [get_property [get_cells -of_objects [get_pins $sink]] ref_name]
        if {1 ni [lmap pattern $::memory_masters {string match $pattern $master}]} {
            lappend midway [expr {($sink_early + $sink_late) / 2.0 - [lindex $origin 0]}]
            lappend register_late [expr {$sink_late - [lindex $origin 1]}]
        }
    }
    if {![llength $midway]} {
        cannot_run "no register among the [llength $sinks] sinks"
    }
    dict create sinks [llength $sinks] registers [llength $midway] \
        late_min [tcl::mathfunc::min {*}$late] late_mean [mean $late] late_max [tcl::mathfunc::max {*}$late] \
        early_min [tcl::mathfunc::min {*}$early] boundary [mean $midway] \
        spread [expr {[tcl::mathfunc::max {*}$register_late] - [tcl::mathfunc::min {*}$register_late]}]
}

set table [open $::env(INSERTION_TABLE) w]
puts $table [join {level mode corner from sinks registers late_min_ps late_mean_ps late_max_ps early_min_ps \
    boundary_ps register_spread_ps} \t]

# Write a row of the table and its line in the log.
proc record {table from figures} {
    puts $table [join [list $::level $::mode $::corner $from [dict get $figures sinks] [dict get $figures registers] \
        {*}[lmap key {late_min late_mean late_max early_min boundary spread} {format %.1f [dict get $figures $key]}]] \t]
    say [format "%-14s %6d sinks, late %6.1f / %6.1f / %6.1f ps (min / mean / max), early from %6.1f, boundary %6.1f, register spread %5.1f" \
        $from [dict get $figures sinks] [dict get $figures late_min] [dict get $figures late_mean] \
        [dict get $figures late_max] [dict get $figures early_min] [dict get $figures boundary] [dict get $figures spread]]
}

foreach port [clock_ports] {
    set walk [clock_tree $port]
    set sinks [lmap pin [dict get $walk sinks] {get_full_name $pin}]
    if {![llength $sinks]} {
        cannot_run "clock port $port reaches no register or macro"
    }
    set times {}
    foreach sink $sinks {
        set time [arrival $sink]
        if {![llength $time]} {
            cannot_run "no clock arrival at $sink"
        }
        dict set times $sink $time
    }

    # from the port to every sink
    set figures [summary $sinks $times {0.0 0.0}]
    record $table $port $figures

    # The port limit binds the whole block. A level without engines is one and has a share only.
    if {![llength $engines]} {
        if {[dict get $figures late_max] > $engine_limit} {
            say [format "note: %s insertion %.1f ps, over the engine's %.0f ps share" $port \
                [dict get $figures late_max] $engine_limit]
        }
    } elseif {[dict get $figures late_max] > $port_limit} {
        say [format "MISS %s insertion %.1f ps over %.0f ps" $port [dict get $figures late_max] $port_limit]
        incr misses
    }

    # from each engine's clk pin to the sinks inside it
    foreach engine $engines {
        set inside [lsearch -all -inline -glob $sinks $engine/*]
        if {![llength $inside]} {
            continue
        }
        set pin_time [arrival $engine/clk]

        # A timer that keeps no arrival on hierarchical pins gives the first cells inside instead.
        if {![llength $pin_time]} {
            foreach load [get_pins -of_objects [get_nets $engine/clk] -filter "direction==input"] {
                set time [arrival [get_full_name $load]]
                if {[llength $time] && (![llength $pin_time] || [lindex $time 1] < [lindex $pin_time 1])} {
                    set pin_time $time
                }
            }
            if {![llength $pin_time]} {
                cannot_run "no clock arrival at $engine/clk or the cells inside it"
            }
            say "$engine/clk has no arrival of its own, so the first cells inside stand for it"
        }
        say [format "%-14s clk pin at %.1f ps late, %.1f ps early from %s" $engine [lindex $pin_time 1] \
            [lindex $pin_time 0] $port]
        set figures [summary $inside $times $pin_time]
        record $table $engine/clk $figures
        if {[dict get $figures late_max] > $engine_limit} {
            say [format "note: %s insertion below its clk pin %.1f ps, over its %.0f ps share" $engine \
                [dict get $figures late_max] $engine_limit]
        }
    }
}
close $table
say "table in $::env(INSERTION_TABLE)"

if {$misses} {
    say "FAIL clock insertion of $level, mode $mode, corner $corner: $misses misses, in [seconds_since_start] s"
    exit 1
}
say "PASS clock insertion of $level, mode $mode, corner $corner, in [seconds_since_start] s"
exit 0
