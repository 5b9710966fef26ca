# Floorplan of the ECO probe

source [file dirname [info script]]/../common.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $top_module

# make rows, tracks and taps
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
        [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place the pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
    puts "power grid $net connected"
}

# The probe's flops are scan flops already, so the floorplan goes to the spare cell stage under
# the name that the scan swap writes.
write_stage $results/floorplan/2_scan
