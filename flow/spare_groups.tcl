# Spare cell groups: find each group's place near its aim, make its cells and tie nets, and
# hold them. Sourced at the spare cell stage, before the global placement, or after the global
# placement where the level sets spare_after_global; leaves the report lines in $report.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Collect what a spare must keep clear of, in bins of 10 um: macros with their halo and a
# clearance, the taps and end caps, and the hard placement blockages. The clearance keeps the
# groups off the rows beside the macro pins, where the placement crowds the cells that drive them.
set bin_size [to_dbu 10.0]
set obstacles {}
proc add_obstacle {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
        for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
            dict lappend ::obstacles $bx,$by [list $x0 $y0 $x1 $y1]
        }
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
set halo [to_dbu [expr {$edge_halo + $spare_macro_clearance}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    # After the global placement, only fixed cells stand in the way: the legalization moves the
    # placed ones off the groups.
    if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# Soft blockages only keep the global placement out of a channel, and the channels hold
# registers too, so the groups may stand in them.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# index the row segments by their y
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] row_x row_y
    dict lappend rows $row_y [list [$box xMin] [$box xMax] $row_x [[$row getSite] getWidth] [$row getOrient]]
}
set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Give the row segment at a y that holds a span on the site grid, or nothing.
proc row_for {x0 x1 y} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment low high origin site orient
        if {$x0 >= $low && $x1 <= $high && ($x0 - $origin) % $site == 0} {
            return $segment
        }
    }
    return {}
}

# Lay out one group's cells in rows of about equal width: each cell goes to the narrowest row.
set members {}
set kinds {}
foreach entry $spare_mix {
    lassign $entry kind master count tie
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "spare master $master not found"
    }
    for {set n 0} {$n < $count} {incr n} {
        dict incr kinds $kind
        lappend members [list $kind [expr {[dict get $kinds $kind] - 1}] $cell_master $tie]
    }
}
set widths [lrepeat $spare_group_rows 0]
set layout {}
foreach member [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $members] {
    set row 0
    for {set r 1} {$r < $spare_group_rows} {incr r} {
        if {[lindex $widths $r] < [lindex $widths $row]} {
            set row $r
        }
    }
    lappend layout [list {*}$member $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [[lindex $member 2] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]
puts [format "spare group: %d cells in %d rows, %.2f um wide" [llength $layout] $spare_group_rows \
    [expr {double($group_width) / $dbu}]]

# Test a group at a lower left corner, with every cell on a row segment and clear of obstacles.
proc group_fits {x y} {
    foreach cell $::layout {
        lassign $cell kind k master tie row offset
        set x0 [expr {$x + $offset}]
        set x1 [expr {$x0 + [$master getWidth]}]
        set y0 [expr {$y + $row * $::row_height}]
        if {[row_for $x0 $x1 $y0] eq {} || ![is_free $x0 $y0 $x1 [expr {$y0 + $::row_height}]]} {
            return 0
        }
    }
    return 1
}

# Find the free corner nearest a point within the search reach, outwards in rows and steps of
# four sites.
set step [expr {4 * $site_width}]
set reach [to_dbu $spare_search_reach]
set offsets {}
for {set j [expr {-$reach / $row_height}]} {$j <= $reach / $row_height} {incr j} {
    for {set i [expr {-$reach / $step}]} {$i <= $reach / $step} {incr i} {
        set distance [expr {abs($i * $step) + abs($j * $row_height)}]
        if {$distance <= $reach} {
            lappend offsets [list $distance $i $j]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]
proc find_corner {x y} {
    set core [$::block getCoreArea]
    set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $::row_height) * $::row_height}]
    set base_x [expr {[$core xMin] + (($x - [$core xMin]) / $::step) * $::step}]
    foreach offset $::offsets {
        lassign $offset distance i j
        set corner_x [expr {$base_x + $i * $::step}]
        set corner_y [expr {$base_y + $j * $::row_height}]
        if {[group_fits $corner_x $corner_y]} {
            return [list $corner_x $corner_y]
        }
    }
    return {}
}

# Aim the groups at the level's listed points and at a grid over the core, where the level sets
# a pitch. A point inside a macro is dropped at once, as no search around it can succeed.
set core [$block getCoreArea]
set aims {}
if {$spare_pitch > 0} {
    set pitch [to_dbu $spare_pitch]
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            lappend aims [list $x $y]
        }
    }
}
foreach point $spare_points {
    lassign $point x y
    lappend aims [list [to_dbu $x] [to_dbu $y]]
}
# A probe of the layout's stability adds one aim (FLOW_SPARE_ADD, "x y" in um) or moves one
# group by whole sites along its rows (FLOW_SPARE_MOVE, "spare_gNN sites").
if {[info exists ::env(FLOW_SPARE_ADD)] && $::env(FLOW_SPARE_ADD) ne ""} {
    lassign $::env(FLOW_SPARE_ADD) x y
    lappend aims [list [to_dbu $x] [to_dbu $y]]
    puts "spare probe: one more aim at ($x, $y) um"
}
set gap [to_dbu $spare_min_gap]
set groups {}
foreach aim $aims {
    lassign $aim x y
    set inside 0
    foreach box $macro_boxes {
        lassign $box a0 b0 a1 b1
        if {$x > $a0 + $reach && $x < $a1 - $reach && $y > $b0 + $reach && $y < $b1 - $reach} {
            set inside 1
        }
    }
    if {$inside} {
        continue
    }
    set corner [find_corner [expr {$x - $group_width / 2}] $y]
    if {$corner eq {}} {
        puts [format "spare aim (%.1f, %.1f): no free place within %.1f um" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spare_search_reach]
        continue
    }
    lassign $corner corner_x corner_y
    set near 0
    foreach group $groups {
        lassign $group other_x other_y
        if {abs($other_x - $corner_x) + abs($other_y - $corner_y) < $gap} {
            set near 1
        }
    }
    if {$near} {
        continue
    }
    lappend groups [list $corner_x $corner_y]
    foreach cell $layout {
        lassign $cell kind k master tie row offset
        set x0 [expr {$corner_x + $offset}]
        set y0 [expr {$corner_y + $row * $row_height}]
        add_obstacle $x0 $y0 [expr {$x0 + [$master getWidth]}] [expr {$y0 + $row_height}]
    }
}
if {[llength $groups] == 0} {
    error "no spare group found a place"
}

# Make each group: its tie cells, its cells tied through them, and the flops' clock on the
# core clock, so that the tree balances them as any register.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
    error "no net on the clock port $spare_clock_port"
}
set groups [lsort -integer -index 1 [lsort -integer -index 0 $groups]]
if {[info exists ::env(FLOW_SPARE_MOVE)] && $::env(FLOW_SPARE_MOVE) ne ""} {
    lassign $::env(FLOW_SPARE_MOVE) moved sites
    if {![regexp {^spare_g(\d+)$} $moved -> moved_index] || [scan $moved_index %d moved_index] != 1
        || $moved_index >= [llength $groups] || ![string is integer -strict $sites]} {
        error "spare probe: cannot move '$moved' by '$sites' sites among [llength $groups] groups"
    }
    lassign [lindex $groups $moved_index] old_x old_y
    set new_x [expr {$old_x + $sites * $site_width}]
    # The group must stay on its rows and clear of every obstacle but its own old place.
    foreach cell $layout {
        lassign $cell kind k master tie row offset
        set x0 [expr {$new_x + $offset}]
        set x1 [expr {$x0 + [$master getWidth]}]
        set y0 [expr {$old_y + $row * $row_height}]
        if {[row_for $x0 $x1 $y0] eq {}} {
            error "spare probe: $moved moved by $sites sites leaves its rows"
        }
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= ($y0 + $row_height) / $bin_size} {incr by} {
                if {![dict exists $obstacles $bx,$by]} {
                    continue
                }
                foreach box [dict get $obstacles $bx,$by] {
                    lassign $box a0 b0 a1 b1
                    set own [expr {$a0 >= $old_x && $a1 <= $old_x + $group_width
                        && $b0 >= $old_y && $b1 <= $old_y + $spare_group_rows * $row_height}]
                    if {!$own && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y0 + $row_height} {
                        error "spare probe: $moved moved by $sites sites meets an obstacle at\
                            ([expr {double($a0) / $dbu}], [expr {double($b0) / $dbu}]) um"
                    }
                }
            }
        }
    }
    lset groups $moved_index [list $new_x $old_y]
    puts [format "spare probe: %s moved by %d sites to (%.3f, %.3f) um" $moved $sites \
        [expr {double($new_x) / $dbu}] [expr {double($old_y) / $dbu}]]
}
set report [list "# Spare groups of $level: name, lower left corner (um), cells, written by the stage that places them"]
set total 0
set index 0
foreach group $groups {
    lassign $group corner_x corner_y
    set stem [format spare_g%02d $index]
    incr index
    set ties {}
    foreach tie {lo hi} {
        dict set ties $tie [odb::dbNet_create $block ${stem}_tie_$tie]
    }
    set made {}
    foreach cell $layout {
        lassign $cell kind k master tie row offset
        set x0 [expr {$corner_x + $offset}]
        set y0 [expr {$corner_y + $row * $row_height}]
        set inst [odb::dbInst_create $block $master ${stem}_${kind}_$k]
        $inst setOrient [lindex [row_for $x0 [expr {$x0 + [$master getWidth]}] $y0] 4]
        $inst setLocation $x0 $y0
        $inst setPlacementStatus FIRM
        lappend made $inst
        if {$kind in {tie_lo tie_hi}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [dict get $ties [string range $kind 4 end]]
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect [dict get $ties $tie]
            }
        }
    }

    # Drop a tie net that no cell of the group uses, with its tie cell left as a spare.
    dict for {tie net} $ties {
        if {[llength [$net getITerms]] < 2} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
            dict unset ties $tie
        }
    }

    # Hold the cells and tie nets against every later stage.
    foreach inst $made {
        $inst setDoNotTouch 1
    }
    dict for {tie net} $ties {
        $net setDoNotTouch 1
    }
    incr total [llength $made]
    lappend report [format "%s %.3f %.3f %d" $stem [expr {double($corner_x) / $dbu}] \
        [expr {double($corner_y) / $dbu}] [llength $made]]
}
