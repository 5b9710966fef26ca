# Scan chains in the order of the clock leaves

# Relink each clock's chains after the tree, so that the two flops of a link share a leaf. On
# release 1.1's engine, 2,739 of 3,235 links between two leaves came within 20 ps of a hold miss
# at FF, against 9 of 2,342 links within one leaf.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [file dirname [info script]]/scan_procs.tcl

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Walk a set of flops from a point, always to the nearest one left.
proc nearest_walk {members x y} {
    set left [lmap inst $members {list $inst {*}[location $inst]}]
    set walk {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend walk $inst
        set left [lreplace $left $best $best]
    }
    return $walk
}

# read the chains of the placement stage
set old_chains {}
set handle [open $results/place/scan_chains.txt]
foreach line [split [read $handle] \n] {
    if {[string match "chain *" $line]} {
        set scan_in [lindex $line 1]
        dict set old_chains $scan_in [list [lindex $line 2] [lindex $line 3] {}]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        set entry [dict get $old_chains $scan_in]
        lset entry 2 end+1 $name
        dict set old_chains $scan_in $entry
    }
}
close $handle

# Find the net that feeds each chain's first flop, and the pin that takes its last flop's output
# on the way to its scan out port. That pin is the last one back from the port before a net that
# also feeds other loads or is the flop's own, so that no functional load moves with it. It must
# leave an even number of inverters between it and the port: the repairs build that path of
# inverters as well as buffers, and a pin behind an odd number inverted four of the engine's
# eight chains.
set heads {}
set tails {}
dict for {scan_in entry} $old_chains {
    lassign $entry scan_out clock names
    set first [$block findInst [lindex $names 0]]
    set last [$block findInst [lindex $names end]]
    dict set heads $scan_in [[$first findITerm SI] getNet]
    set net [[$block findBTerm $scan_out] getNet]
    set tail NULL
    set inverters 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "no driver on the way from $scan_out back to [$last getName]"
        }
        set source [$driver getInst]
        if {$source eq $last} {
            break
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            error "[$source getName] on the way from $scan_out back to [$last getName] is no buffer"
        }
        if {[string match INV* [[$source getMaster] getName]]} {
            incr inverters
        }
        if {$inverters % 2 == 0} {
            set tail $input
        }
        set net [$input getNet]
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
            break
        }
    }
    if {$tail eq "NULL"} {
        error "$scan_out has no buffer of its own that keeps the polarity of its chain's last flop"
    }
    dict set tails $scan_in $tail
}

# group the flops of each clock by the leaf net that clocks them
set clock_chains {}
foreach chain $scan_chains {
    dict lappend clock_chains [lindex $chain 2] $chain
}
set chain_report {}
set links_within 0
set links_across 0
dict for {clock chains} $clock_chains {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst] && [clock_port $inst] eq $clock} {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }

    # Order the leaves in columns as the placement stage orders flops, with columns as wide as a
    # leaf, and walk each leaf from the end of the one before.
    set core [$block getCoreArea]
    set width [expr {$clock_cluster_diameter * $dbu}]
    set columns [expr {int(ceil(double([$core dx]) / $width))}]
    if {$columns % 2} {
        incr columns
    }
    set width [expr {double([$core dx]) / $columns}]
    set keys {}
    dict for {leaf members} $leaves {
        set xs [lmap inst $members {lindex [location $inst] 0}]
        set ys [lmap inst $members {lindex [location $inst] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set column [expr {min($columns - 1, int(($x * $dbu - [$core xMin]) / $width))}]
        set key [expr {($column % 2) == ($scan_start_edge eq "north") ? $y : -$y}]
        lappend keys [list $column $key $leaf]
    }
    set order {}
    if {$scan_start_edge eq "north"} {
        set y [expr {[$core yMax] / double($dbu)}]
    } else {
        set y [expr {[$core yMin] / double($dbu)}]
    }
    set x [expr {[$core xMin] / double($dbu)}]
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keys]] {
        set walk [nearest_walk [dict get $leaves [lindex $entry 2]] $x $y]
        lassign [location [lindex $walk end]] x y
        set order [concat $order $walk]
    }
    puts "scan order on $clock: [llength $order] flops in [dict size $leaves] leaves"

    # cut the order into consecutive parts whose lengths differ by one flop at most
    set total [llength $order]
    set parts [llength $chains]
    for {set part 0} {$part < $parts} {incr part} {
        lassign [lindex $chains $part] scan_in scan_out
        set first [expr {$part * $total / $parts}]
        set next [expr {($part + 1) * $total / $parts}]
        set members [lrange $order $first [expr {$next - 1}]]

        # move the last flop that is no first synchronizer stage to the end
        set last [expr {[llength $members] - 1}]
        while {$last >= 0 && [first_stage [lindex $members $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "chain $scan_in holds only first synchronizer stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        # link each flop's QN to the next SI, and the last QN to the scan out path
        set net [dict get $heads $scan_in]
        set leaf ""
        foreach inst $members {
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set clock_net [[$inst findITerm CLK] getNet]
            if {$leaf ne ""} {
                if {$clock_net eq $leaf} {
                    incr links_within
                } else {
                    incr links_across
                }
            }
            set leaf $clock_net
            set net [[$inst findITerm QN] getNet]
        }
        set tail [dict get $tails $scan_in]
        $tail disconnect
        $tail connect $net
        puts "scan chain $scan_in to $scan_out on $clock: [llength $members] flops"
        lappend chain_report [list $scan_in $scan_out $clock [lmap inst $members {$inst getName}]]
    }
}
puts "scan links: $links_within within a leaf, $links_across between leaves"

# Remove the buffers that fed only old links, from the loads back.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        if {[$inst isDoNotTouch]} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "scan order: removed $removed buffers left without loads"

# write the chains in shift order
set chain_file [open $results/cts/scan_chains.txt w]
puts $chain_file "# Scan chains of $level in shift order, written by the clock tree stage"
foreach chain $chain_report {
    lassign $chain scan_in scan_out clock order
    puts $chain_file "chain $scan_in $scan_out $clock [llength $order]"
    foreach name $order {
        puts $chain_file "  $name"
    }
}
close $chain_file
