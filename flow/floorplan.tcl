# Floorplan: outline, rows, macros, taps, keep-outs and pins

source [file dirname [info script]]/common.tcl

# read the netlist
read_verilog $::env(FLOW_NETLIST)
link_design $top_module
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist: %d instances, standard cells %.1f um2, %d macros %.1f um2" \
    [llength [$block getInsts]] $cell_area [llength $macros] $macro_area]

# find the site and tap
set tap [$db findMaster $tap_master]
foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size the core twice: the first pass measures what the taps take in this outline, and the
# second sizes the outline with that tap area.
set tap_area 0.0
foreach pass {trial final} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / ($utilization / 100.0)}]
    set sites [expr {int(round(sqrt($core_area * $aspect_ratio) / $site_width))}]
    set rows [expr {int(round($core_area / ($sites * $site_width) / $row_height))}]
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    puts [format "%s core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
        $pass $core_width $core_height $rows $sites $die_width $die_height]

    # make rows and tracks
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin \
            [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    foreach grid [$block getTrackGrids] {
        odb::dbTrackGrid_destroy $grid
    }
    source $platform/openRoad/make_tracks.tcl

    # place the macros
    source [file dirname [info script]]/$level.macros.tcl

    # cut rows and place taps
    if {![info exists row_halo_y]} {
        set row_halo_y $edge_halo
    }
    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $edge_halo -halo_width_y $row_halo_y
    set taps [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_master]
    set tap_area [expr {[llength $taps] * double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
    puts [format "%s taps %d, %.1f um2" $pass [llength $taps] $tap_area]
    if {$pass eq "final"} {
        break
    }

    # clear the trial
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place the pins
source [file dirname [info script]]/pins.tcl

# check utilization
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set reached [expr {100.0 * $placed_area / ($core_width * $core_height)}]
puts [format "utilization %.2f%% (target %.1f%% +- %.1f)" $reached $utilization $utilization_tolerance]
if {abs($reached - $utilization) > $utilization_tolerance} {
    error "utilization $reached% is off the target"
}

write_stage $results/floorplan/1_floorplan
