# Channels between the engines

# Find the channels of the engine array as {name x1 y1 x2 y2} in database units, none at a
# level without an array.
proc channel_boxes {} {
    if {![info exists ::engine_names]} {
        return {}
    }
    set block [ord::get_db_block]
    set boxes {}
    foreach name $::engine_names {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 0}] \
        [lmap box $boxes {lindex $box 2}]]]
    set ys [lsort -integer -unique [concat [lmap box $boxes {lindex $box 1}] \
        [lmap box $boxes {lindex $box 3}]]]
    if {[llength $xs] != 4 || [llength $ys] != 4} {
        error "the engines do not form a 2 x 2 array"
    }
    lassign $xs left west_edge east_edge right
    lassign $ys bottom south_edge north_edge top
    return [list \
        [list vertical $west_edge $bottom $east_edge $top] \
        [list horizontal $left $south_edge $right $north_edge]]
}

# Find the nets that may use the channels: the clock nets, and the nets that reach an engine's
# inner-edge pins directly or through buffers.
proc channel_nets {} {
    set block [ord::get_db_block]
    set allowed {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set allowed [$net getName] clock
        }
    }
    set stack {}
    foreach name $::engine_names {
        foreach iterm [[$block findInst $name] getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach pattern $::channel_pins {
                if {[string match $pattern $pin]} {
                    lappend stack $net
                    break
                }
            }
        }
    }
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $allowed [$net getName]]} {
            continue
        }
        dict set allowed [$net getName] loop
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
                    lappend stack $next
                }
            }
        }
    }
    return $allowed
}

# Count the cells inside each channel and the nets with global routes there, by kind and layer,
# write them to a report and return the count of nets that are not allowed there. A cell is a
# clock or loop cell when all its signal nets are. A guide counts where more than half of its
# gcell lies inside a channel, as the gcells along an engine's edge take in the edge of the
# channel beside it.
proc report_channels {file} {
    set block [ord::get_db_block]
    set allowed [channel_nets]
    set boxes [channel_boxes]
    set counts {}
    set strays {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box channel x1 y1 x2 y2
            if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
                continue
            }
            set kinds {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                lappend kinds [channel_kind $allowed [$net getName]]
            }
            if {[llength $kinds] > 0} {
                set kind [expr {"other" in $kinds ? "other" : [lindex $kinds 0]}]
                dict incr counts "$channel cells $kind"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set kind [channel_kind $allowed $name]
        foreach box $boxes {
            lassign $box channel x1 y1 x2 y2
            set layers {}
            foreach guide [$net getGuides] {
                set shape [$guide getBox]
                set layer [[$guide getLayer] getName]
                set width [expr {min([$shape xMax], $x2) - max([$shape xMin], $x1)}]
                set height [expr {min([$shape yMax], $y2) - max([$shape yMin], $y1)}]
                if {$width > 0.5 * [$shape dx] && $height > 0.5 * [$shape dy] \
                    && $layer ni $layers} {
                    lappend layers $layer
                }
            }
            if {[llength $layers] == 0} {
                continue
            }
            dict incr counts "$channel $kind"
            foreach layer $layers {
                dict incr counts "$channel $kind $layer"
            }
            if {$kind eq "other"} {
                lappend strays "$channel $name [lsort $layers]"
            }
        }
    }
    set lines [list "cells and nets with global routes inside the channels, by kind and layer"]
    foreach key [lsort [dict keys $counts]] {
        lappend lines [format "%-40s %d" $key [dict get $counts $key]]
    }
    if {[llength $strays] > 0} {
        lappend lines "nets that are not allowed in a channel:" {*}$strays
    }
    write_report $file $lines
    return [llength $strays]
}

proc channel_kind {allowed name} {
    return [expr {[dict exists $allowed $name] ? [dict get $allowed $name] : "other"}]
}
