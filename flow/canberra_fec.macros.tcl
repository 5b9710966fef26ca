# Top macro placement: the engine array and the SRAMs of the bands

source [file dirname [info script]]/macros.tcl

# find the engines and measure the array
set engine_master [$db findMaster fec_engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
set array_width [expr {2 * $engine_width + $channel}]
set array_height [expr {2 * $engine_height + $channel}]
set west_band [expr {($core_width - $array_width) * $west_share}]
set south_band [expr {($core_height - $array_height) * $south_share}]
if {$west_band < 0 || $south_band < 0} {
    error "the engine array does not fit in the core"
}
set array_x [expr {$core_margin + $west_band}]
set array_y [expr {$core_margin + $south_band}]
puts [format "engine array %.2f x %.2f um at %.2f %.2f, channels %.2f um" \
    $array_width $array_height $array_x $array_y $channel]

# place the engines
set corners [dict create \
    0 [list $array_x [expr {$array_y + $engine_height + $channel}]] \
    1 [list [expr {$array_x + $engine_width + $channel}] [expr {$array_y + $engine_height + $channel}]] \
    2 [list $array_x $array_y] \
    3 [list [expr {$array_x + $engine_width + $channel}] $array_y]]
set index 0
foreach {name orientation} $engines {
    set inst [find_macro fec_engine $name]
    place_macro -macro_name [$inst getName] -location [dict get $corners $index] -orientation $orientation
    incr index
}

# Keep the global placement out of the channels, which are kept for the clock tree, the
# monitor loop and power. The blockages are soft, and the tree, the repairs and the legalizer
# still put cells there.
set vertical [odb::dbBlockage_create $block \
    [expr {round(($array_x + $engine_width) * $dbu)}] [expr {round($array_y * $dbu)}] \
    [expr {round(($array_x + $engine_width + $channel) * $dbu)}] [expr {round(($array_y + $array_height) * $dbu)}]]
$vertical setSoft
set horizontal [odb::dbBlockage_create $block \
    [expr {round($array_x * $dbu)}] [expr {round(($array_y + $engine_height) * $dbu)}] \
    [expr {round(($array_x + $array_width) * $dbu)}] [expr {round(($array_y + $engine_height + $channel) * $dbu)}]]
$horizontal setSoft

# Stack the input SRAMs in the west band with their backs to the array and their pins to the
# stager.
set sram [$db findMaster fakeram_256x128]
set height [expr {double([$sram getHeight]) / $dbu}]
set x [expr {$array_x - 2 * $edge_halo - double([$sram getWidth]) / $dbu}]
set y [expr {$array_y + $array_height / 2.0 - [llength $input_srams] * $height / 2.0}]
foreach entry $input_srams {
    lassign $entry name master orientation
    set inst [find_macro $master $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # Leave the wide-metal spacing of M4 between the stacked SRAMs, whose lowest pins lie 48 nm
    # above their edge, next to the M4 obstruction of the SRAM below.
    set y [expr {double([[$inst getBBox] yMax]) / $dbu + $stack_spacing}]
}

# reorder SRAM in the east band, its pins to the reorder
lassign $reorder_sram name master orientation
set inst [find_macro $master $name]
set height [expr {double([[$db findMaster $master] getHeight]) / $dbu}]
place_macro -macro_name [$inst getName] \
    -location [list [expr {$array_x + $array_width + 2 * $edge_halo}] \
        [expr {$array_y + $array_height / 2.0 - $height / 2.0}]] \
    -orientation $orientation

# Pair the histogram SRAMs under the vertical channel, their pins to the monitor between them.
set middle [expr {$array_x + $engine_width + $channel / 2.0}]
set master [$db findMaster [lindex $histogram_srams 0 1]]
set width [expr {double([$master getWidth]) / $dbu}]
set y [expr {$core_margin + ($south_band - double([$master getHeight]) / $dbu) / 2.0}]
set x [expr {$middle - $histogram_gap / 2.0 - $width}]
foreach entry $histogram_srams {
    lassign $entry name master orientation
    set inst [find_macro $master $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$middle + $histogram_gap / 2.0}]
}

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "macro %-36s %-18s %-4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# keep-outs and checks
place_keep_outs
check_macros
