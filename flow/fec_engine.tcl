# Layout settings of fec_engine

set top_module fec_engine
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set block_lefs {}
set block_libs {}

# floorplan
set utilization 54.0
set utilization_tolerance 0.5
set aspect_ratio 1.6
set core_margin 2.16
set min_routing_layer M2
set max_routing_layer M6
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Keep four rows clear around each macro, so that no cell abuts its blocked layers.
set edge_halo [expr {4 * 0.27}]
set stack_spacing 0.072
set hold_buffers_per_pin 5
set hold_buffer_master BUFx2_ASAP7_75t_R

# Columns from west to east: logic columns share the free width by weight, macro columns
# name their instances from south to north.
set columns {
    {logic fifo_lanes 1.0}
    {macro R0 fakeregfile_64x64 {u_fifo0 u_fifo1 u_fifo2}}
    {macro MY fakeram_256x128 {u_app0_lo}}
    {logic lanes_low 1.5}
    {macro R0 fakeram_256x128 {u_app1_lo}}
    {macro MY fakeram_256x128 {u_app0_hi}}
    {logic lanes_high 1.5}
    {macro R0 fakeram_256x128 {u_app1_hi}}
    {macro MY fakeram7_64x256 {u_minima}}
    {logic control 1.2}
    {macro R0 fakeram_256x128 {u_sign}}
}

# Pin groups by side, each in the order given along the edge from west to east. Outer is
# north and inner is south for the copy at R0. The data pins sit at the east end of the outer
# edge, so that in every mirrored copy they lie beside the vertical channel, halfway between
# the stager and the reorder. The inner group sits at the east end as well. The scan pins sit
# at the west end of the outer edge, which every copy turns to the array's outer corner, so
# that no scan wire needs a channel.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_sides {
    top    {0.01 0.12} {scan_in* scan_en scan_out*}
    top    {0.55 0.78} {out_ready out_valid out_data*}
    top    {0.78 0.99} {in_data* in_valid in_ready}
    bottom {0.90 0.99} {cfg_* norm_* mon_* rst_n clk}
}

# power grid
set grid_pin_layers {M5 M6}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set macro_strap_m5 {0.12 0.072 2.16 0.54}

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx1 DFFHQNx3 SDFHx1}
# Eight chains share the clk flops, cut from one order by location into equal parts.
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
    {scan_in[4] scan_out[4] clk}
    {scan_in[5] scan_out[5] clk}
    {scan_in[6] scan_out[6] clk}
    {scan_in[7] scan_out[7] clk}
}
set scan_start_edge north
set scan_column_width 10.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# spare cells
# Each group holds the mix below in three abutted rows, tied through its own TIELO and TIEHI.
# The kit has no MUX2, so AO22x1 with a spare inverter on the select stands in for one. The
# inputs of the NAND, NOR, AOI and OAI cells go to TIEHI and the rest to TIELO, which splits the
# load between the two ties.
set spare_mix {
    {inv INVx2_ASAP7_75t_R 2 lo}
    {inv INVx4_ASAP7_75t_R 1 lo}
    {buf BUFx2_ASAP7_75t_R 1 lo}
    {buf BUFx4_ASAP7_75t_R 1 lo}
    {nand2 NAND2x1_ASAP7_75t_R 2 hi}
    {nor2 NOR2x1_ASAP7_75t_R 2 hi}
    {aoi21 AOI21x1_ASAP7_75t_R 1 hi}
    {oai21 OAI21x1_ASAP7_75t_R 1 hi}
    {aoi22 AOI22x1_ASAP7_75t_R 1 hi}
    {xor2 XOR2x1_ASAP7_75t_R 1 lo}
    {mux2 AO22x1_ASAP7_75t_R 1 lo}
    {flop SDFHx1_ASAP7_75t_R 1 lo}
    {tie_lo TIELOx1_ASAP7_75t_R 1 -}
    {tie_hi TIEHIx1_ASAP7_75t_R 1 -}
}
set spare_group_rows 3
set spare_clock_port clk
# Aim two groups up the middle of each logic column, one above and one below the minima SRAM,
# and five along each of the north and south strips. Derive the points again if the columns move.
set spare_pitch 0
set spare_points {
    {8.4 42.0} {8.4 85.0} {51.4 42.0} {51.4 85.0} {105.8 42.0} {105.8 85.0} {175.0 42.0} {175.0 85.0}
    {150.0 30.0} {150.0 96.0}
    {20.0 115.0} {60.0 115.0} {100.0 115.0} {140.0 115.0} {180.0 115.0}
    {20.0 12.0} {60.0 12.0} {100.0 12.0} {140.0 12.0} {180.0 12.0}
}
set spare_search_reach 10.0
set spare_macro_clearance 3.0
set spare_min_gap 12.0

# placement
# Give slack beyond the target back for area and power. Without it the placement's repair bought
# 25 ps past its target with 2,850 buffers; with it the engine routed with 1,588 fewer cells and
# 45.7 ps of setup slack at SS.
set give_back_slack 1
set place_density 0.60
# Drop the buffers of the timing-driven placement's own repair. Kept, they were 13,559 cells
# (22% of the area) on nets of one to three loads, and routed setup was 18 ps worse with them.
set keep_resize_below_overflow 0.0
# Repair setup at the placement and after the tree by sizing, pin swaps and threshold swaps, then
# mend what is left a few cells at a time. Sizing met every end at 909 ps, and the whole-die
# buffering step after it traded area against slack on paths that met, so close to a tie that one
# spare group moved by a few sites swung the placed cells between 29,200 and 33,300, and the
# cells after the tree between 31,700 and 36,000.
set place_repair_moves {size swap vt_swap}
# The weak cells (*xp*, *x1p*) stay barred, and with them the kit's HB delay cells. Allowed for
# hold repair, which runs at FF, the delay cells drove edges of up to 287 ps at SS against the
# 100 ps limit, 869 pins in all, wherever they stood in front of a long wire.
# The scan flops SDFHx2 and SDFHx3 may take the place of SDFHx1 behind a long or heavy net: they
# load the clock no more and cost less than the buffers that slew repair put behind SDFHx1.
# SDFHx4 loads the clock a third more.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* SDFH*_ASAP7_75t_SL ICG* DFFHQx4*}

# clock tree
set clock_wire_layer M5
set clock_trunk_layers M5-M6
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Bound the tree's skew below the engine's 30 ps share: at 30 the builder spent the whole share
# and the routed spread reached 32.6 ps.
set clock_max_skew 20
set clock_cluster_diameter 40
set clock_buffer_distance 200
set clock_gate_cell ICGx4_ASAP7_75t_R

# Repairs after the tree leave out BUFx2: routed, it drives two SRAM inputs at 105 ps at SS,
# over the 100 ps limit.
set tree_dont_use {BUFx2_ASAP7_75t_*}
set port_buffer BUFx4_ASAP7_75t_R
set constant_ports {scan_en}
set slew_margin 20
# The engine's setup target is 20 ps at sign-off; the repairs aim 5 ps beyond it.
set setup_margin 25
# Hold is repaired with 20 ps in hand at FF, as the routed wires took up to 26 ps from input
# paths that met at the placement.
set hold_margin {SS 10 FF 20}

# routing
set routing_adjustment 0.25
# Hold on the routes is repaired on sign-off's extraction, which the flow reads within 0.3 ps at
# FF, at the ends under 15 ps alone: the 10 ps target at sign-off with 5 ps in hand for the wires
# that the repair routes anew. The ends above the margin get no padding.
set eco_hold_margin 15
set clock_slew_aim 55

# finish
set filler_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
