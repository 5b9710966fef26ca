# Engine macro placement: columns across the height in mirrored pairs

source [file dirname [info script]]/macros.tcl

# measure the columns
set named 0
set macro_width 0.0
set logic_weight 0.0
set back_gaps 0
set previous {}
foreach column $columns {
    set kind [lindex $column 0]
    if {$kind eq "macro"} {
        lassign $column kind orientation master names
        foreach name $names {
            find_macro $master $name
            incr named
        }
        set width [expr {double([[$db findMaster $master] getWidth]) / $dbu}]
        set macro_width [expr {$macro_width + $width}]
        if {$previous eq "macro"} {
            incr back_gaps
        }
    } else {
        set logic_weight [expr {$logic_weight + [lindex $column 2]}]
    }
    set previous $kind
}
if {$named != [llength $macros]} {
    error "the columns name $named macros, the netlist has [llength $macros]"
}

# Leave the space between back-to-back macros to the two halos, so that no row remains there.
set back_gap [expr {2 * $edge_halo}]
set free_width [expr {$core_width - $macro_width - $back_gaps * $back_gap}]
puts [format "macro columns %.2f um, back gaps %d x %.2f um, logic columns %.2f um" \
    $macro_width $back_gaps $back_gap $free_width]
if {$free_width < 0} {
    error "the macro columns do not fit in the core"
}

# place the columns from west to east
set x $core_margin
set previous {}
foreach column $columns {
    set kind [lindex $column 0]
    if {$kind eq "logic"} {
        set width [expr {$free_width * [lindex $column 2] / $logic_weight}]
        puts [format "logic column %-12s %8.3f to %8.3f" [lindex $column 1] $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        set previous logic
        continue
    }
    lassign $column kind orientation master names
    if {$previous eq "macro"} {
        set x [expr {$x + $back_gap}]
    }
    set master_box [$db findMaster $master]
    set width [expr {double([$master_box getWidth]) / $dbu}]
    set height [expr {double([$master_box getHeight]) / $dbu}]
    set stack [expr {[llength $names] * $height}]
    set y [expr {$core_margin + ($core_height - $stack) / 2.0}]
    foreach name $names {
        set inst [find_macro $master $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        # Leave the wide-metal spacing of M4 between stacked macros. Their M4 obstructions span
        # the whole width, and the snap of the pins to the tracks alone leaves them 32 nm apart.
        set y [expr {double([$box yMax]) / $dbu + $stack_spacing}]
        puts [format "macro %-24s %-18s %-4s at %8.3f %8.3f" [$inst getName] $master \
            [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    set x [expr {$x + $width}]
    set previous macro
}

# keep-outs and checks
place_keep_outs
check_macros
