# Layout settings of canberra_fec

set top_module canberra_fec
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set block_lefs [list $::env(FLOW_ENGINE_VIEWS)/fec_engine.lef]
set block_libs [list $::env(FLOW_ENGINE_VIEWS)/fec_engine_%CORNER%.lib]

# floorplan
set utilization 52.0
set utilization_tolerance 0.5
set aspect_ratio 1.6
set core_margin 2.16
set min_routing_layer M2
set max_routing_layer M7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set hold_buffers_per_pin 5
set hold_buffer_master BUFx2_ASAP7_75t_R

# Keep four rows clear around each macro, so that no cell abuts its blocked layers.
set edge_halo [expr {4 * 0.27}]
set stack_spacing 0.072

# Engine array: copies by instance and orientation, north-west, north-east, south-west and
# south-east. The channels are kept for the clock tree, the monitor loop and power.
set engines {u_engine0 R0 u_engine1 MY u_engine2 MX u_engine3 R180}
set channel 10.8

# Shares of the space around the array taken by the west and the south band
set west_share 0.55
set south_share 0.55

# band SRAMs: instance, master, orientation
set input_srams {{u_input0 fakeram_256x128 R0} {u_input1 fakeram_256x128 R0}}
set reorder_sram {u_reorder_ram fakeram_256x64 MY}
set histogram_srams {{u_hist_unsat fakeram7_256x32 MY} {u_hist_corr fakeram7_256x32 R0}}
set histogram_gap 10.8

# Pin groups by side, each in the order given along the edge (west to east, south to north).
# Each engine's scan pins sit below the corner of the array where its copy has them, the
# north-west engine's at the west end, then the south-west's, the top's own chains, the
# south-east's and the north-east's, so that no scan wire crosses the APB group or a channel.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_sides {
    left   {0.20 0.50} {llr_data* llr_valid llr_ready}
    left   {0.52 0.60} {rst_n clk}
    right  {0.30 0.70} {dec_data* dec_valid dec_ready}
    bottom {0.01 0.10} {
        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    }
    bottom {0.10 0.19} {
        scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
        scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
    }
    bottom {0.20 0.45} {apb_*}
    bottom {0.45 0.50} {pclk presetn}
    bottom {0.55 0.75} {
        scan_in[35] scan_out[35] scan_in[32] scan_out[32] scan_in[33] scan_out[33]
        scan_in[34] scan_out[34] scan_en test_mode
    }
    bottom {0.80 0.89} {
        scan_out[31] scan_out[30] scan_out[29] scan_out[28] scan_out[27] scan_out[26] scan_out[25] scan_out[24]
        scan_in[31] scan_in[30] scan_in[29] scan_in[28] scan_in[27] scan_in[26] scan_in[25] scan_in[24]
    }
    bottom {0.90 0.99} {
        scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8]
        scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8]
    }
}

# power grid
set grid_pin_layers {M9}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set macro_strap_m5 {0.12 0.072 2.16 0.54}
set strap_m7 {0.544 0.256 10.8 1.0}
# M8 and M9 carry only supply at the top, so they are dense. The M8 offset puts the M6 pins of
# both engine rows in the gap between a VDD strap and the VSS strap above it, within 0.79 um of
# a strap of their net. Derive it again if the engines move in y.
set strap_m8 {1.6 1.0 5.4 0.526}
set strap_m9 {1.6 1.0 10.8 2.0}
# Sign-off draws each engine's current at the centres of its M6 pins, so the M7 straps over an
# engine are set out from its own outline, with one VDD and VSS pair astride its centre line.
set engine_strap_m7 {0.544 0.072 10.8}

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx1 DFFHQNx3 SDFHx1}
# Three chains share the top's clk flops, cut from one order by location into equal parts.
set scan_chains {
    {scan_in[32] scan_out[32] clk}
    {scan_in[33] scan_out[33] clk}
    {scan_in[34] scan_out[34] clk}
    {scan_in[35] scan_out[35] pclk}
}
set scan_start_edge south
set scan_column_width 20.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# spare cells
# The mix is the engine's. Seven groups stand beside the register block (u_regs and u_apb), which
# sits over the APB pins and up the south arm of the vertical channel, so that a change there of
# about 20 cells finds about 90 spares within 50 um. The others stand along the engines' edges in
# the four bands, where the registers of the stager, the reorder and the monitor gather, and in
# the arms of the channels and beside their crossing, where a group fits between the engines'
# clearances. The group at 255 um in the west arm covers the monitor's input registers, which
# stand there in the 909 ps layout. The group at 212 um in the south band covers the restart
# sequencer, which the placer draws west of the register block under engine 2 (74.1 um from the
# nearest group without it). Derive the points again if the engines or the APB pins move.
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
set spare_pitch 0
set spare_points {
    {258.0 8.0} {275.0 8.0} {292.0 8.0} {258.0 30.0} {275.0 30.0} {292.0 30.0} {299.2 70.0}
    {380.0 49.0} {470.0 49.0}
    {45.0 100.0} {60.0 140.0} {60.0 200.0} {45.0 250.0}
    {280.0 326.0} {380.0 326.0} {480.0 326.0}
    {512.0 85.0} {540.0 120.0} {512.0 186.0} {540.0 250.0}
    {299.2 130.0} {299.2 255.0} {190.0 187.4} {255.0 187.4} {330.0 187.4} {410.0 187.4}
    {212.0 44.0}
}
set spare_search_reach 10.0
set spare_macro_clearance 3.0
set spare_min_gap 12.0
# The groups go in after the global placement, which then does not depend on them. Put in before
# it, one group more re-rolled the whole placement, and the 909 ps layouts lost their setup slack
# (+3.0 ps in the flow, and -74 ps with the reset synchronizer guided).
set spare_after_global 1

# placement
# Keep slack beyond the target. Given back, it cost the top 600 more cells, 363 of them hold
# buffers, and 8 ps of flat skew.
set give_back_slack 0
# Price a percent of the period at 20 percent of cell area in repairs. At the default the setup
# repair at 909 ps stopped 22.8 ps short with most of the core free, on wires across the die.
set speed_price 20
# Give long late nets up to twice the least width, with the next tracks free, from M4 up. The
# last miss at 909 ps was a 270 um wire from llr_valid to the register block's clock gate, six
# repeaters and 150 ps.
set late_net_width 2
# Repair at high effort. At normal effort the top's last misses moved by up to 100 ps between
# layouts that differed in a few cells, on the paths from the core reset to llr_ready and
# dec_valid, the scan inputs of the north engines and the reorder's select.
set repair_effort high
set place_density 0.60
# Keep the core reset synchronizer's registers in a box at the south mouth of the vertical
# channel, 20 um wide and 10 um deep, derived from the south engines' places. Its port enable
# gates llr_ready on the west edge and dec_valid on the east edge. Left to the placer beside the
# APB pins, its path to llr_ready read +25.2, +10.3 and -7.0 ps in three layouts that differed
# only in one spare group, and in the derivative the enable register moved 66 um west with a
# change of the engine.
set reset_synchronizer_place {u_engine2 u_engine3 10.0 10.0}
set reset_synchronizer_registers {u_core_reset.distribution$_DFF_P_ u_core_reset.stage2$_DFF_P_ u_core_reset.stage1$_DFF_P_}
# Keep the timing-driven placement's buffers: the input bus crosses the die, and routed setup
# was 60 ps worse without them.
set keep_resize_below_overflow 1.0
# Repairs buffer with RVT and LVT cells alone. SLVT buffers took the SLVT share over 25%, and the
# slow corner meets setup without them. The tree takes its SLVT buffers by name.
# The weak cells (*xp*, *x1p*) stay barred, and with them the kit's HB delay cells. Allowed for
# hold repair, which runs at FF, the delay cells drove edges of up to 287 ps at SS against the
# 100 ps limit, 869 pins in all, wherever they stood in front of a long wire.
# The scan flops SDFHx2 and SDFHx3 may take the place of SDFHx1 behind a long or heavy net: they
# load the clock no more and cost less than the buffers that slew repair put behind SDFHx1.
# SDFHx4 loads the clock a third more.
# BUFx2 and BUFx3 stay out of the top's repairs: at 909 ps the placement's repair strung them 40 um
# apart over the die, 16 at 36 to 40 ps each from a scan port to an engine, and later repairs did
# not replace them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* SDFH*_ASAP7_75t_SL ICG* DFFHQx4* BUF*_ASAP7_75t_SL
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L}

# clock tree
set clock_wire_layer M6
set clock_trunk_layers M6-M7
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The tree builder spends skew on timing up to this bound. At 30 ps it put the monitor's gated
# registers 40 ps after the rest of the south band, and the flat skew read 101.7 ps against the
# 100 ps limit; at 15 ps the band's late arrivals span 17 ps (record Flow and sign-off
# correlation).
set clock_max_skew 15
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_gate_cell ICGx4_ASAP7_75t_R
set engine_names {u_engine0 u_engine1 u_engine2 u_engine3}
set engine_clock_buffer BUFx16f_ASAP7_75t_SL

# The hub distribution (hub) runs a held trunk from the clk port to the crossing of the channels
# and one padded path from there to each band and engine; the tree builder builds only the leaves
# below each band's tap. With the whole top tree left to the builder (tree) the flat skew missed
# by 12.7 ps, as the run record on clock distributions gives.
set clock_distribution hub
set clock_distribution_port clk
set clock_trunk_cell BUFx24_ASAP7_75t_SL
set clock_trunk_step 75
set clock_repeater_cell BUFx16f_ASAP7_75t_SL
set clock_repeater_step 60
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_guess 28
# Fast, strong cells give the finest steps: in front of a band's start buffer the small ones
# added 18 to 20 ps, and bands were left up to 9 ps off their aim.
set clock_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_top_lead 10

# Repairs after the tree leave out BUFx2: routed, it drives two SRAM inputs at 105 ps at SS,
# over the 100 ps limit.
set tree_dont_use {BUFx2_ASAP7_75t_*}
set port_buffer BUFx4_ASAP7_75t_R
set constant_ports {scan_en test_mode}
set slew_margin 20
set setup_margin 10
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
set channel_pins {clk rst_n cfg_* norm_* mon_*}
set vt_swap_cells {BUF*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL}
# The routed stages time on sign-off's extraction, read ahead of the constraints, and agree with
# sign-off within 1 ps on its 20 worst paths (record Flow and sign-off correlation). Swaps and the
# routed repair after them aim at the top's 10 ps setup target with 10 ps in hand, since the
# repair times its new buffers on estimated wires until the final extraction.
set vt_swap_margin 20
set setup_eco_margin 20

# finish
set filler_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
