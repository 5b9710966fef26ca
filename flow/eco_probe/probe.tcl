# Layout settings of the ECO probe

set top_module eco_probe
set macro_masters {}
set block_lefs {}
set block_libs {}

# floorplan
set core_size {10.8 8.1}
set core_margin 2.16
set min_routing_layer M2
set max_routing_layer M7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set edge_halo [expr {4 * 0.27}]
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid, the top's with steps of 5.4 um above M6 to fit the outline
set grid_pin_layers {M9}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.256 5.4 1.0}
set strap_m8 {1.6 1.0 5.4 0.526}
set strap_m9 {1.6 1.0 5.4 1.0}

# spare cells
set spare_mix {
    {inv INVx2_ASAP7_75t_R 1 lo}
    {buf BUFx2_ASAP7_75t_R 1 lo}
    {nand2 NAND2x1_ASAP7_75t_R 1 hi}
    {nor2 NOR2x1_ASAP7_75t_R 1 hi}
    {flop SDFHx1_ASAP7_75t_R 1 lo}
    {tie_lo TIELOx1_ASAP7_75t_R 1 -}
    {tie_hi TIEHIx1_ASAP7_75t_R 1 -}
}
set spare_group_rows 2
set spare_clock_port clk
set spare_pitch 0
set spare_points {{5.0 4.0} {11.0 9.0}}
set spare_search_reach 4.0
set spare_macro_clearance 3.0
set spare_min_gap 3.0

# placement and routing
set place_density 0.5
set clock_trunk_layers M6-M7

# finish
set filler_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
