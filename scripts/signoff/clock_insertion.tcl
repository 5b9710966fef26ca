# Clock insertion and skew, flat across the hierarchy

source [file join [file dirname [info script]] timing_setup.tcl]

set shares [insertion_split]
set insertion_limit [dict get $shares insertion_limit]
set engine_pin_budget [dict get $shares top_share]
set engine_insertion_budget [dict get $shares engine_share]
set skew_limit 100.0
set engine_skew_budget 30.0
set engines $::env(CHECK_ENGINES)

# Give the early and late arrival of a rising clock at a pin.
proc arrival {name} {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        return {}
    }
    list $early $late
}

# Give the pessimism that a common pin removes, the smaller of its two edges.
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

# Find the worst skew between any two sinks of a list, late arrival at one against early at the
# other, less the credit of the pin where their branches part.
proc worst_skew {sinks driver times} {
    set children {}
    foreach sink $sinks {
        set node $sink
        while {[dict exists $driver $node]} {
            set parent [dict get $driver $node]
            set known [dict exists $children $parent]
            dict lappend children $parent $node
            if {$known} {
                break
            }
            set node $parent
        }
    }
    set ::skew_worst -1e9
    set ::skew_pair {}
    set roots {}
    foreach parent [dict keys $children] {
        if {![dict exists $driver $parent]} {
            lappend roots $parent
        }
    }
    foreach root $roots {
        skew_below $root $children $times
    }
    list $::skew_worst $::skew_pair
}

# Return the latest late and earliest early arrival below a node, and note the worst pair that
# parts at it.
proc skew_below {node children times} {
    if {![dict exists $children $node]} {
        lassign [dict get $times $node] early late
        return [list $late $node $early $node]
    }
    set branches {}
    foreach child [lsort -unique [dict get $children $node]] {
        lappend branches [skew_below $child $children $times]
    }
    set late_sorted [lsort -real -decreasing -index 0 $branches]
    set early_sorted [lsort -real -increasing -index 2 $branches]
    if {[llength $branches] > 1} {
        set credit [common_credit $node]
        set latest [lindex $late_sorted 0]
        set earliest [lindex $early_sorted 0]
        if {[lindex $latest 1] ne [lindex $earliest 3]} {
            set pairs [list [list $latest $earliest]]
        } else {
            set pairs [list [list $latest [lindex $early_sorted 1]] [list [lindex $late_sorted 1] $earliest]]
        }
        foreach pair $pairs {
            lassign $pair launch capture
            set skew [expr {[lindex $launch 0] - [lindex $capture 2] - $credit}]
            if {$skew > $::skew_worst} {
                set ::skew_worst $skew
                set ::skew_pair [list [lindex $launch 1] [lindex $capture 3]]
            }
        }
    }
    list [lindex $late_sorted 0 0] [lindex $late_sorted 0 1] [lindex $early_sorted 0 2] [lindex $early_sorted 0 3]
}

# Judge a figure, counting a miss only where the limit binds.
set misses 0
proc judge {binding value limit text} {
    if {$value <= $limit} {
        set verdict within
    } elseif {$binding} {
        set verdict MISS
        incr ::misses
    } else {
        set verdict "over budget"
    }
    say [format "%-58s %8.1f ps  limit %5.0f  %s" $text $value $limit $verdict]
}

# Name the tables of a corner other than SS by that corner.
set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
set sink_table [open $results/clock_sinks$suffix.tsv w]
puts $sink_table "clock_port\tsink\tearly_ps\tlate_ps"
set pin_table [open $results/engine_clock_pins$suffix.tsv w]
puts $pin_table "# Written by the clock insertion script of scripts/signoff from $::env(CHECK_PARASITIC_KIND) parasitics"
puts $pin_table "# at $corner in mode $mode, late and early derated."
puts $pin_table "instance\tpin\tlate_ps\tearly_ps"

set clocked_engines {}
foreach port [clock_ports] {
    set walk [clock_tree $port]
    set sinks [lmap pin [dict get $walk sinks] {get_full_name $pin}]
    set driver [dict get $walk driver]
    if {![llength $sinks]} {
        cannot_run "clock port $port reaches no register or macro"
    }

    # collect the arrivals at the sinks
    set times {}
    set latest {-1e9 {}}
    set earliest {1e9 {}}
    foreach sink $sinks {
        set time [arrival $sink]
        if {![llength $time]} {
            cannot_run "no clock arrival at $sink"
        }
        dict set times $sink $time
        lassign $time early late
        puts $sink_table "$port\t$sink\t[format %.2f $early]\t[format %.2f $late]"
        if {$late > [lindex $latest 0]} {
            set latest [list $late $sink]
        }
        if {$late < [lindex $earliest 0]} {
            set earliest [list $late $sink]
        }
    }
    say "clock port $port: [llength $sinks] sinks, late insertion [format %.1f [lindex $earliest 0]] to [format %.1f [lindex $latest 0]] ps"

    # judge the flat insertion and skew
    judge 1 [lindex $latest 0] $insertion_limit "$port flat insertion, worst at [lindex $latest 1]"
    lassign [worst_skew $sinks $driver $times] skew pair
    judge 1 $skew $skew_limit "$port flat skew"
    say "  between [lindex $pair 0] (late) and [lindex $pair 1] (early)"

    # measure the engine pins and trees
    foreach engine $engines {
        set inside [lsearch -all -inline -glob $sinks $engine/*]
        if {![llength $inside]} {
            continue
        }
        lappend clocked_engines $engine
        set pin_time [arrival $engine/clk]

        # A timer that keeps no arrival on hierarchical pins gives the first cells inside instead.
        if {![llength $pin_time]} {
            set first {}
            foreach load [get_pins -of_objects [get_nets $engine/clk] -filter "direction==input"] {
                set time [arrival [get_full_name $load]]
                if {[llength $time] && (![llength $first] || [lindex $time 1] < [lindex $first 1])} {
                    set first $time
                }
            }
            if {![llength $first]} {
                cannot_run "no clock arrival at $engine/clk or the cells inside it"
            }
            say "$engine/clk has no arrival of its own, so the first cells inside stand for it"
            set pin_time $first
        }
        lassign $pin_time pin_early pin_late
        puts $pin_table "$engine\tclk\t[format %.2f $pin_late]\t[format %.2f $pin_early]"
        judge 0 $pin_late $engine_pin_budget "$engine/clk insertion from $port"
        set late_times [lmap sink $inside {lindex [dict get $times $sink] 1}]
        set deepest [tcl::mathfunc::max {*}$late_times]
        judge 0 [expr {$deepest - $pin_late}] $engine_insertion_budget "$engine insertion below its clk pin, [llength $inside] sinks"

        # The engine's share of the skew is the spread of its late arrivals, since the derate on
        # unshared branches has a share of its own.
        judge 0 [expr {$deepest - [tcl::mathfunc::min {*}$late_times]}] $engine_skew_budget "$engine spread of late arrivals"
        say [format "%-58s %8.1f ps" "$engine skew with derate, less the common path" [lindex [worst_skew $inside $driver $times] 0]]
    }

    # measure the top's own sinks
    set own [lsearch -all -inline -not -regexp $sinks "^([join $engines |])/"]
    if {[llength $own] > 1} {
        set late_times [lmap sink $own {lindex [dict get $times $sink] 1}]
        set own_latest [tcl::mathfunc::max {*}$late_times]
        say [format "%-58s %8.1f ps" "$port insertion of the top's own [llength $own] sinks" $own_latest]
        say [format "%-58s %8.1f ps" "$port spread of late arrivals at the top's own sinks" \
            [expr {$own_latest - [tcl::mathfunc::min {*}$late_times]}]]
        say [format "%-58s %8.1f ps" "$port skew with derate of the top's own sinks" [lindex [worst_skew $own $driver $times] 0]]
    }
}
close $sink_table
close $pin_table
foreach engine $engines {
    if {$engine ni $clocked_engines} {
        cannot_run "no clock reaches a register or macro inside $engine"
    }
}
say "engine clock pins in $results/engine_clock_pins$suffix.tsv, sinks in $results/clock_sinks$suffix.tsv"

if {$misses} {
    say "FAIL clock insertion and skew: $misses misses, in [seconds_since_start] s"
    exit 1
}
say "PASS clock insertion and skew, in [seconds_since_start] s"
exit 0
