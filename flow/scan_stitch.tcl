# Scan stitching by location after a first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file dirname [info script]]/scan_procs.tcl

# Collect the scan flops by clock port. Spare flops stay off the chains, with SE, SI and D tied.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        dict lappend flops [clock_port $inst] $inst
    }
}
dict for {port members} $flops {
    puts "scan flops on $port: [llength $members]"
}

# group the chains by clock
set clock_chains {}
foreach chain $scan_chains {
    dict lappend clock_chains [lindex $chain 2] $chain
}
dict for {port members} $flops {
    if {![dict exists $clock_chains $port]} {
        error "[llength $members] scan flops on $port but no chain for it"
    }
}

# Order a clock's flops in columns from west to east, the first column away from the start
# edge and the next back to it. The number of columns is even, so that the whole order starts
# and ends on the edge that holds the scan pins.
set core [$block getCoreArea]
set column_width [expr {round($scan_column_width * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $column_width))}]
if {$columns % 2} {
    incr columns
}
set column_width [expr {int(ceil(double([$core dx]) / $columns))}]
if {$scan_start_edge ni {north south}} {
    error "scan_start_edge is $scan_start_edge, not north or south"
}
set chain_report {}
dict for {clock chains} $clock_chains {
    if {![dict exists $flops $clock]} {
        error "no scan flop on $clock for chain [lindex $chains 0 0]"
    }
    set order {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        set column [expr {min($columns - 1, ($x - [$core xMin]) / $column_width)}]
        set key [expr {($column % 2) == ($scan_start_edge eq "north") ? $y : -$y}]
        lappend order [list $column $key $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]
    set total [llength $order]
    set parts [llength $chains]
    if {$total < $parts} {
        error "$total scan flops on $clock cannot fill $parts chains"
    }

    # cut the order into consecutive parts whose lengths differ by one flop at most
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

        # connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
        set net [port_net $scan_in]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }

        # Drive scan_out from the last flop through its port buffer, made here if the port has
        # only a tie cell. A tie shared by several ports stays for the others, and this port
        # gets a net of its own.
        set out_net [port_net $scan_out]
        set driver NULL
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [llength [$out_net getITerms]] > 1} {
            error "$scan_out is not driven by a tie cell or a port buffer alone"
        }
        if {[string match TIE* [[$driver getMaster] getName]]} {
            set bterm [$block findBTerm $scan_out]
            if {[llength [$out_net getBTerms]] > 1} {
                $bterm disconnect
                set out_net [odb::dbNet_create $block scan_port_[regsub -all {\W} $scan_out _]]
                $bterm connect $out_net
            } else {
                odb::dbInst_destroy $driver
            }
            set driver [odb::dbInst_create $block [$db findMaster $scan_out_buffer] \
                scan_buffer_[regsub -all {\W} $scan_out _]]
            [$driver findITerm Y] connect $out_net
        } elseif {[string match BUF* [[$driver getMaster] getName]]} {
            set tied [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
            if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
                odb::dbNet_destroy $tied
            }
        } else {
            error "$scan_out is driven by [$driver getName] of [[$driver getMaster] getName]"
        }
        [$driver findITerm A] connect $net
        puts "scan chain $scan_in to $scan_out on $clock: [llength $members] flops"
        lappend chain_report [list $scan_in $scan_out $clock [lmap inst $members {$inst getName}]]
    }
}
