# Shared steps of the stages after placement

# Write lines to a report file and to the log.
proc write_report {file lines} {
    file mkdir [file dirname $file]
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# Report the clock tree: insertion, skew and slew at the register and macro clock pins of each
# clock, late and early at the loaded corner. Skew is taken on one side, so that the derates
# stay out of it. Clock gates are no sinks.
proc report_clock_tree {file} {
    set lines [list [format "clock tree at corner %s (ps, rising edge, derates in)" $::corner]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set late {}
        set early {}
        set slews {}
        set macro_late {}
        set worst_pin ""
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || [string match *INF* $arrival]} {
                continue
            }
            if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
                lappend macro_late $arrival
            } else {
                lappend late $arrival
                lappend early [get_property $pin arrival_min_rise]
            }
            set slew [get_property $pin slew_max]
            if {$slews eq "" || $slew > [tcl::mathfunc::max {*}$slews]} {
                set worst_pin [get_full_name $pin]
            }
            lappend slews $slew
        }
        if {[llength $late] == 0} {
            error "clock $name reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set lowest [tcl::mathfunc::min {*}$late]
        set highest [tcl::mathfunc::max {*}$late]
        lappend lines [format "%-10s registers %d, late insertion %.1f to %.1f (mean %.1f), skew %.1f" \
            $name [llength $late] $lowest $highest $mean [expr {$highest - $lowest}]]
        lappend lines [format "%-10s early insertion %.1f to %.1f" $name \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
        if {[llength $macro_late] > 0} {
            set all [concat $late $macro_late]
            lappend lines [format "%-10s macro clock pins %d, late %.1f to %.1f; with the registers %.1f to %.1f, skew %.1f" \
                $name [llength $macro_late] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late] \
                [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        }
        lappend lines [format "%-10s largest slew at a clock pin %.1f (%s)" $name \
            [tcl::mathfunc::max {*}$slews] $worst_pin]
    }
    write_report $file $lines
}

# Report a stage: slack at the loaded corner, cells, area and utilization.
proc report_stage {stage file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set all_area 0.0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set all_area [expr {$all_area + $area}]
        if {![$master isBlock] && $type ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set lines [list \
        [format "stage            %s (func mode, corner %s)" $stage $::corner] \
        [format "setup           worst %.1f ps, total %.1f ps, %d ends failing" [sta::worst_slack -max] \
            [sta::total_negative_slack -max] [sta::endpoint_violation_count max]] \
        [format "hold            worst %.1f ps, total %.1f ps, %d ends failing" [sta::worst_slack -min] \
            [sta::total_negative_slack -min] [sta::endpoint_violation_count min]] \
        [format "cells            %d (taps, fill and macros aside), %.1f um2" $cells $cell_area] \
        [format "utilization      %.2f%% of %.1f um2 (cells, taps and macros)" \
            [expr {100.0 * $all_area / $core_area}] $core_area]]
    write_report $file $lines
}

# Repair slew, capacitance and fanout with the mode's case analysis lifted. The timer gives a
# net that case analysis holds constant no slew, so the scan enable would stay unrepaired.
proc repair_limits {} {
    foreach port $::constant_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    foreach port $::constant_ports {
        set_case_analysis 0 [get_ports $port]
    }
}

# Route the changes of a repair in detail. Nets that the markers name are routed once more from
# nothing, as wires that the router keeps can hem in a pin.
proc route_changes {drc_report} {
    set block [ord::get_db_block]
    detailed_route -output_drc $drc_report -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 2} {incr round} {
        set handle [open $drc_report]
        set matches [regexp -all -inline -- {net:(\S+)} [read $handle]]
        close $handle
        set names [lsort -unique [lmap {match name} $matches {set name}]]
        if {[llength $names] == 0} {
            break
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "round $round: routing [llength $names] nets again: $names"
        detailed_route -output_drc $drc_report -bottom_routing_layer $::min_routing_layer \
            -top_routing_layer $::max_routing_layer -droute_end_iter 64 -verbose 1
    }

    # count the markers left
    set handle [open $drc_report]
    set markers [regexp -all -- {violation type:} [read $handle]]
    close $handle
    puts "routing markers left after the repair: $markers"
}
