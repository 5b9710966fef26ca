# Clock slew at every pin of the clock tree

source [file join [file dirname [info script]] timing_setup.tcl]

set limit 60.0

# Name the kind of a clock pin from its cell.
proc pin_kind {pin is_sink} {
    set master [master_of $pin]
    if {$is_sink} {
        if {[string match fake* $master]} {
            return "macro clock pin"
        }
        if {[get_property $pin is_register_clock]} {
            return "register clock pin"
        }
        return "other sink"
    }
    switch -glob -- $master {
        ICG*    { return "clock gate" }
        BUF*    { return "buffer" }
        HB*     { return "buffer" }
        INV*    { return "inverter" }
        CKINV*  { return "inverter" }
        default { return "other tree cell" }
    }
}

# measure every pin
set table [open $results/clock_slew_${mode}_$corner.tsv w]
puts $table "# $mode $corner, $parasitics_tag"
puts $table "pin\tkind\tmaster\tslew_ps"
set worst {}
set count {}
set over {}
foreach port [clock_ports] {
    set walk [clock_tree $port]
    set sinks [dict get $walk sinks]
    if {![llength $sinks]} {
        cannot_run "clock port $port reaches no register or macro"
    }
    foreach {pins is_sink} [list [dict get $walk tree] 0 $sinks 1] {
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
                cannot_run "no slew at [get_full_name $pin]"
            }
            set kind [pin_kind $pin $is_sink]
            set name [get_full_name $pin]
            puts $table "$name\t$kind\t[master_of $pin]\t[format %.2f $slew]"
            dict incr count $kind
            if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slew $name]
            }
            if {$slew > $limit} {
                lappend over [list $slew $name $kind]
            }
        }
    }
    say "clock port $port: [llength $sinks] sinks, [llength [dict get $walk tree]] tree pins"
}
close $table

# report by kind
say [format "%-20s %8s %10s  %s" kind pins "worst ps" "worst pin"]
dict for {kind pins} $count {
    lassign [dict get $worst $kind] slew name
    say [format "%-20s %8d %10.2f  %s" $kind $pins $slew $name]
}

# judge against the limit
set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 19] {
    lassign $entry slew name kind
    say [format "over %.0f ps: %8.2f ps  %s (%s)" $limit $slew $name $kind]
}
if {[llength $over] > 20} {
    say "over $limit ps: [expr {[llength $over] - 20}] more pins in $results/clock_slew_${mode}_$corner.tsv"
}
if {[llength $over]} {
    say "FAIL clock slew $mode $corner: [llength $over] pins over $limit ps, in [seconds_since_start] s"
    exit 1
}
say "PASS clock slew $mode $corner: every clock pin at most $limit ps, in [seconds_since_start] s"
exit 0
