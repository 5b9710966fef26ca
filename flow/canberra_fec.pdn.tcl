# Top power grid: rails, straps and the M7 to M9 mesh over the engines

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid and mesh, whose M9 straps are the block's supply pins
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

# Space the cuts of the vias above M6: the default arrays break the via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across the macros' M4 supply pins, tied to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo [list $edge_halo $edge_halo $edge_halo $edge_halo]
lassign $macro_strap_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# engine grid: its own M7 straps, from the mesh's M8 down onto the engines' M6 supply pins
define_pdn_grid -name engine -voltage_domains CORE -macro -cells {fec_engine}
lassign $engine_strap_m7 width spacing pitch
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_width [expr {[[[ord::get_db] findMaster fec_engine] getWidth] / double($dbu)}]
set offset [expr {fmod($engine_width / 2 - ($width + $spacing) / 2, $pitch)}]
add_pdn_stripe -grid engine -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with POWER
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
