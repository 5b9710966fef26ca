# Top clock distribution: trunk, hub and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Collect the boxes that a clock buffer must keep clear of, in bins of 10 um: macros and engines
# with their halo, and the fixed cells.
set bin_size [to_dbu 10.0]
set obstacles {}
proc add_obstacle {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
        for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
            dict lappend ::obstacles $bx,$by [list $x0 $y0 $x1 $y1]
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [to_dbu $edge_halo]
        add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst isFixed]} {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc is_free {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
        for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
            if {![dict exists $::obstacles $bx,$by]} {
                continue
            }
            foreach box [dict get $::obstacles $bx,$by] {
                lassign $box a0 b0 a1 b1
                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Place a clock buffer with its centre at a point, on the nearest free row and site, driven from
# a net, and give it a net of its own. The buffers are held FIRM, since the legalizer moved them up
# to 45 um out of the crowded channels.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
proc clock_cell {master name x y input} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $net
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set want_x [expr {[to_dbu $x] - $width / 2}]
    set want_y [expr {[to_dbu $y] - $height / 2}]

    # search outwards from the nearest row and site
    set nearest 0
    for {set i 0} {$i < [llength $::rows]} {incr i} {
        if {abs([lindex $::rows $i 1] - $want_y) < abs([lindex $::rows $nearest 1] - $want_y)} {
            set nearest $i
        }
    }
    set found 0
    for {set reach 0} {$reach < 200 && !$found} {incr reach} {
        foreach row_index [list [expr {$nearest - $reach}] [expr {$nearest + $reach}]] {
            if {$row_index < 0 || $row_index >= [llength $::rows]} {
                continue
            }
            set row [lindex $::rows $row_index 0]
            set row_box [$row getBBox]
            lassign [$row getOrigin] row_x row_y
            set site [[$row getSite] getWidth]
            set column [expr {round(($want_x - $row_x) / double($site))}]
            for {set step 0} {$step <= 4 * $reach + 8 && !$found} {incr step} {
                foreach shift [list $step [expr {-$step}]] {
                    set cell_x [expr {$row_x + ($column + $shift) * $site}]
                    if {$cell_x < [$row_box xMin] || $cell_x + $width > [$row_box xMax]} {
                        continue
                    }
                    if {[is_free $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]]} {
                        set found 1
                        break
                    }
                }
            }
            if {$found} {
                break
            }
        }
    }
    if {!$found} {
        error "no free place for $name near ($x, $y)"
    }
    $cell setOrient [$row getOrient]
    $cell setLocation $cell_x $row_y
    $cell setPlacementStatus FIRM
    add_obstacle $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]
    return $net
}

# Put buffers along a path of points, one every step, and return the net at its end.
proc clock_path {master stem points step input} {
    set net $input
    set index 0
    set legs {}
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        lappend legs [lindex $points $i] [lindex $points [expr {$i + 1}]]
    }
    set travelled 0.0
    set next $step
    foreach {from to} $legs {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next <= $travelled + $length} {
            set share [expr {($next - $travelled) / $length}]
            set net [clock_cell $master ${stem}_$index [expr {$x0 + $share * ($x1 - $x0)}] \
                [expr {$y0 + $share * ($y1 - $y0)}] $net]
            incr index
            set next [expr {$next + $step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    return $net
}

# Give the late rising arrivals at a list of clock pins as {lowest highest}.
proc late_window {pins} {
    set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# find the crossing of the channels
set array_box {}
foreach name $engine_names {
    set box [[$block findInst $name] getBBox]
    lappend array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set xs_min [lsort -integer -unique [lmap box $array_box {lindex $box 0}]]
set xs_max [lsort -integer -unique [lmap box $array_box {lindex $box 2}]]
set ys_min [lsort -integer -unique [lmap box $array_box {lindex $box 1}]]
set ys_max [lsort -integer -unique [lmap box $array_box {lindex $box 3}]]
set array_x0 [expr {[lindex $xs_min 0] / double($dbu)}]
set array_x1 [expr {[lindex $xs_max end] / double($dbu)}]
set array_y0 [expr {[lindex $ys_min 0] / double($dbu)}]
set array_y1 [expr {[lindex $ys_max end] / double($dbu)}]
set cross_x [expr {([lindex $xs_max 0] + [lindex $xs_min end]) / 2.0 / $dbu}]
set cross_y [expr {([lindex $ys_max 0] + [lindex $ys_min end]) / 2.0 / $dbu}]
puts [format "clock distribution: crossing of the channels at (%.2f, %.2f)" $cross_x $cross_y]

# take the loads off the clock port's net
set port [$block findBTerm $clock_distribution_port]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set loads [lmap iterm [$port_net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}

# build the trunk from the port to the crossing, along the channel
set trunk_points [list [list $port_x $port_y] [list $cross_x $port_y] [list $cross_x $cross_y]]
set trunk_start [clock_cell $clock_trunk_cell clock_trunk_port [expr {$port_x + 4.0}] $port_y $port_net]
set trunk_end [clock_path $clock_trunk_cell clock_trunk $trunk_points $clock_trunk_step $trunk_start]
set hub_net [clock_cell $clock_trunk_cell clock_hub $cross_x $cross_y $trunk_end]

# Name the band of a point: round the array, or an arm of the channels.
proc band_of {x y} {
    if {$x < $::array_x0} {
        return west
    } elseif {$x > $::array_x1} {
        return east
    } elseif {$y < $::array_y0} {
        return south
    } elseif {$y > $::array_y1} {
        return north
    } elseif {abs($y - $::cross_y) < abs($x - $::cross_x)} {
        return [expr {$x < $::cross_x ? "channel_west" : "channel_east"}]
    }
    return [expr {$y < $::cross_y ? "channel_south" : "channel_north"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Split each clock gate whose registers lie in several bands into one copy a band, and move every
# gate to the middle of its registers. One gate's registers in the north and the south band made
# its branch the latest of the block, 30 ps after the others, and the reorder's gates left where
# the placement put them made the east band's branch 100 ps later than the engines.
set gates {}
foreach load $loads {
    lassign $load inst pin
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set by_band {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            dict lappend by_band [band_of {*}[centre [$iterm getInst]]] $iterm
        }
    }
    set counts [lmap band [dict keys $by_band] {list $band [llength [dict get $by_band $band]]}]
    set bands [lmap entry [lsort -integer -decreasing -index 1 $counts] {lindex $entry 0}]
    foreach band $bands {
        set copy $inst
        if {$band ne [lindex $bands 0]} {
            set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$band]
            foreach pin_name {ENA SE} {
                [$copy findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
            }
            set copy_net [odb::dbNet_create $block [$inst getName]_${band}_gclk]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm [dict get $by_band $band] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setOrient [$inst getOrient]
            $copy setPlacementStatus PLACED
            lappend loads [list $copy CLK]
            puts "clock distribution: gate [$inst getName] copied for [llength [dict get $by_band $band]] registers in band $band"
        }
        set xs [lmap iterm [dict get $by_band $band] {lindex [centre [$iterm getInst]] 0}]
        set ys [lmap iterm [dict get $by_band $band] {lindex [centre [$iterm getInst]] 1}]
        $copy setLocation [to_dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
            [to_dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# drive the engines from the hub, and sort the other sinks into bands
set groups {}
set padded {}
foreach load $loads {
    lassign $load inst pin
    set name [$inst getName]
    if {$name in $engine_names} {
        [$inst findITerm $pin] connect $hub_net
        lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
        dict set padded $name [list $name/$pin [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            [list $name/$pin]]
        continue
    }
    lassign [centre $inst] x y
    dict lappend groups [band_of $x $y] [list $inst $pin $x $y]
}

# run a path from the hub to the middle of each band, with a tap buffer there
set tap_nets {}
dict for {band sinks} $groups {
    set root_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set root_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]] / [llength $sinks]}]
    if {$band in {west east channel_west channel_east}} {
        set points [list [list $cross_x $cross_y] [list $root_x $cross_y] [list $root_x $root_y]]
    } else {
        set points [list [list $cross_x $cross_y] [list $cross_x $root_y] [list $root_x $root_y]]
    }
    set start [clock_cell $clock_repeater_cell clock_${band}_start $cross_x $cross_y $hub_net]
    set end [clock_path $clock_repeater_cell clock_${band}_repeater $points $clock_repeater_step $start]
    set tap_net [clock_cell $clock_tap_cell clock_${band}_tap $root_x $root_y $end]
    foreach sink $sinks {
        lassign $sink inst pin
        [$inst findITerm $pin] connect $tap_net
    }
    dict set tap_nets $band $tap_net
    dict set padded $band [list clock_${band}_tap/A [list $root_x $root_y] [list NET $tap_net]]
    puts [format "clock distribution: band %s, %d sinks, tap at (%.1f, %.1f)" $band [llength $sinks] $root_x $root_y]
}

# legalize the distribution and the moved gates
detailed_placement

# Build the leaves below each tap, the gated branches first, so that the taps' trees count the
# time behind each clock gate. The other clocks get their trees here too.
set_wire_rc -clock -layer $clock_wire_layer
run_hook clock_wires
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
unset_dont_use $clock_buffers
set tree_options [list -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set other_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {$name ne $clock_distribution_port} {
            lappend other_clocks [[[$block findBTerm $name] getNet] getName]
        }
    }
}
clock_tree_synthesis -clk_nets [concat [lmap net [dict values $tap_nets] {$net getName}] $other_clocks] {*}$tree_options
set_dont_use [concat $dont_use $tree_dont_use]
detailed_placement

# Give the register and macro clock pins below a net, through buffers and clock gates.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# Time the tree with the constraints of the built tree.
proc time_tree {} {
    set ::clock_tree_built 1
    read_mode_sdc func $::env(FLOW_SDC_FUNC)
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    run_hook clock_wires
    estimate_parasitics -placement
}
time_tree

# list the sinks of each group
dict for {name group} $padded {
    lassign $group root place sinks
    if {[lindex $sinks 0] eq "NET"} {
        set sinks [clock_sinks [lindex $sinks 1]]
    }
    dict set padded $name [list $root $place $sinks]
}

# Read the late window of the engine's sinks below its clk pin from the engine's own timing report
# at this corner, so that a rebuilt engine moves the aim with it.
proc engine_window {} {
    set path [string map [list %CORNER% $::corner] $::env(FLOW_ENGINE_CLOCK_REPORT)]
    if {![file exists $path]} {
        error "missing engine clock report $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {with the registers ([-0-9.]+) to ([-0-9.]+),} $text -> low high]} {
        error "no window of registers and macros in $path"
    }
    puts [format "clock distribution: engine sinks %.1f to %.1f ps below clk at %s, from %s" $low $high $::corner $path]
    list $low $high
}
set engine_sink_window [engine_window]

# Give the middle of a group's late window: its registers and macros, or an engine's clk pin plus
# the window of the sinks inside the engine.
proc group_window {name} {
    lassign [dict get $::padded $name] root place pins
    lassign [late_window $pins] low high
    if {$name in $::engine_names} {
        set low [expr {$low + [lindex $::engine_sink_window 0]}]
        set high [expr {$high + [lindex $::engine_sink_window 1]}]
    }
    list [expr {($low + $high) / 2.0}] $low $high
}

# Aim the engines at the latest middle, and the top's own groups the lead earlier. The lead keeps
# the top's paths to its ports from the engines' later clock, which sets the port budgets.
set aim -1e9
dict for {name group} $padded {
    lassign [group_window $name] middle low high
    puts [format "clock distribution: %-40s late %.1f to %.1f ps at %s" $name $low $high $corner]
    if {$name ni $engine_names} {
        set middle [expr {$middle + $clock_top_lead}]
    }
    set aim [expr {max($aim, $middle)}]
}
puts [format "clock distribution: aim at %.1f ps, the top's own groups %.1f ps earlier" $aim $clock_top_lead]

# Pad each group ahead of its root, with coarse delay cells first. Then try each trim cell in turn,
# and keep the one that brings the group's middle closest to the aim, while one does.
dict for {name group} $padded {
    lassign $group root place
    set stem [regsub -all {\W} $name _]_delay
    set added 0
    set group_aim [expr {$name in $engine_names ? $aim : $aim - $clock_top_lead}]
    set middle [lindex [group_window $name] 0]
    # Start a cell short of the guess: the first cells took up to 31 ps each against the guess of
    # 28, and a group once padded past its aim can't be brought back.
    set count [expr {int(floor(($group_aim - $middle) / $clock_delay_guess)) - 1}]
    while {$count > 0} {
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $root] -location $place \
                -buffer_name $stem -net_name ${stem}_net
            incr added
        }
        estimate_parasitics -placement
        set before $middle
        set middle [lindex [group_window $name] 0]
        set cell_delay [expr {($middle - $before) / $count}]
        set count [expr {int(floor(($group_aim - $middle) / $cell_delay))}]
    }
    while {1} {
        set best [list [expr {abs($group_aim - $middle)}] {}]
        foreach cell $clock_trim_cells {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins [get_pins $root] -location $place \
                -buffer_name $stem -net_name ${stem}_net
            estimate_parasitics -placement
            set error [expr {abs($group_aim - [lindex [group_window $name] 0])}]
            end_trial -undo
            if {$error < [lindex $best 0]} {
                set best [list $error $cell]
            }
        }
        if {[lindex $best 1] eq ""} {
            break
        }
        insert_buffer -buffer_cell [lindex $best 1] -load_pins [get_pins $root] -location $place \
            -buffer_name $stem -net_name ${stem}_net
        estimate_parasitics -placement
        incr added
        set middle [lindex [group_window $name] 0]
    }
    puts [format "clock distribution: %-40s %d delay cells, late middle %.1f ps" $name $added $middle]
}

# legalize the delay cells and keep the distribution through the repairs
detailed_placement
time_tree
set_dont_touch [get_cells {clock_trunk_* clock_hub clock_*_start clock_*_repeater_* clock_*_tap *_delay*}]
dict for {name group} $padded {
    lassign [group_window $name] middle low high
    puts [format "clock distribution: %-40s late %.1f to %.1f ps at %s after the delays" $name $low $high $corner]
}
