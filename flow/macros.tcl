# Macro steps shared by the levels

# find the macros by master and instance name
proc find_macro {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master named $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Find the edge that carries a macro's signal pins.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            incr west
        } elseif {[$pin xMax] == [$box xMax]} {
            incr east
        } else {
            error "[$inst getName] has a pin off its west and east edges"
        }
    }
    if {$west > 0 && $east > 0} {
        error "[$inst getName] has pins on both edges"
    }
    return [expr {$west > 0 ? "west" : "east"}]
}

# Find the tracks of a layer across its direction.
proc pin_tracks {layer axis} {
    set key [$layer getName]$axis
    if {![info exists ::track_cache($key)]} {
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set ::track_cache($key) [lsort -integer [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
    }
    return $::track_cache($key)
}

# Keep a strip beside each SRAM's pin edge free of placement for the hold buffers of every
# input but the clock, and block the gaps between back-to-back macros. The strips are soft, so
# that the end caps in them stay legal and repair may put buffers there.
proc place_keep_outs {} {
    global db dbu block macros macro_masters edge_halo hold_buffer_master hold_buffers_per_pin
    set buffer [$db findMaster $hold_buffer_master]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $macro_masters} {
            set inputs 0
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "CLOCK" \
                    && ![string match *clk* [$mterm getName]]} {
                    incr inputs
                }
            }
            set box [$inst getBBox]
            set height [expr {double([$box getDY]) / $dbu}]
            set strip [expr {$inputs * $hold_buffers_per_pin * $buffer_area / $height}]
            if {[pin_edge $inst] eq "west"} {
                set x2 [expr {[$box xMin] - round($edge_halo * $dbu)}]
                set x1 [expr {$x2 - round($strip * $dbu)}]
            } else {
                set x1 [expr {[$box xMax] + round($edge_halo * $dbu)}]
                set x2 [expr {$x1 + round($strip * $dbu)}]
            }
            set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
            $blockage setSoft
            puts [format "hold strip %-24s %d inputs, %.2f um wide" [$inst getName] $inputs $strip]
        }
    }

    # block the gaps between back-to-back macros
    set boxes [lsort -real -index 0 [lmap inst $macros {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    foreach left $boxes {
        foreach right $boxes {
            lassign $left lx1 ly1 lx2 ly2
            lassign $right rx1 ry1 rx2 ry2
            set gap [expr {$rx1 - $lx2}]
            if {$gap > 0 && $gap <= round(2 * $edge_halo * $dbu) && $ly1 < $ry2 && $ry1 < $ly2} {
                odb::dbBlockage_create $block $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]
            }
        }
    }
}

# Check that every macro is inside the core, on the grid, with its pins on their tracks, and
# apart from the others.
proc check_macros {} {
    global block macros
    array unset ::track_cache
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "$name is off the manufacturing grid"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set pin [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [pin_tracks $layer y]
                set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            } else {
                set tracks [pin_tracks $layer x]
                set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
            }
            if {[lsearch -sorted -integer $tracks $centre] < 0} {
                error "$name pin [$mterm getName] is off the [$layer getName] tracks"
            }
        }
        foreach other $macros {
            set next [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                error "$name overlaps [$other getName]"
            }
        }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus FIRM
        }
    }
    puts "macros: [llength $macros] inside the core, on the grid, pins on their tracks, apart"
}
