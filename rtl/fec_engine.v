// SC-LDPC window decoding engine

module fec_engine #(
    parameter LANES = 32
) (
    input          clk,
    input          rst_n,

    input  [127:0] in_data,
    input          in_valid,
    output         in_ready,

    output  [63:0] out_data,
    output         out_valid,
    input          out_ready,

    output   [9:0] mon_unsat,
    output  [10:0] mon_corrected,
    output         mon_valid,
    output         mon_ready,

    input    [1:0] norm_offset,
    input    [3:0] norm_scale,
    input          norm_valid,

    input          cfg_start,
    input          cfg_restart,

    input          scan_en,
    input    [7:0] scan_in,
    output   [7:0] scan_out
);

    // LANES must stay 32: a half-pass of a 64-check layer sets it, and the
    // memory word layouts and the 5-bit rotation assume it.
    localparam WORD = LANES * 7;

    // Register reset and control inputs
    reg       reset;
    reg       start;
    reg       restart;
    reg       norm_load;
    reg [1:0] norm_offset_in;
    reg [3:0] norm_scale_in;

    always @(posedge clk) begin
        reset <= !rst_n;
    end

    always @(posedge clk) begin
        if (reset) begin
            start <= 1'b0;
            restart <= 1'b0;
            norm_load <= 1'b0;
        end else begin
            start <= cfg_start;
            restart <= cfg_restart;
            norm_load <= norm_valid;
        end
        norm_offset_in <= norm_offset;
        norm_scale_in <= norm_scale;
    end

    wire shift_start = start && !restart;

    // Schedule
    wire [2:0] next_number;
    wire [2:0] next_warm;
    wire       phase;
    wire       overlap_allowed;
    wire       read_valid;
    wire       read_bank;
    wire [7:0] read_address;
    wire       sign_read_valid;
    wire [7:0] sign_read_address;
    wire       minima_read_valid;
    wire [5:0] minima_read_address;
    wire       t2_valid;
    wire       t2_bank;
    wire [4:0] t2_rotation;
    wire [4:0] t2_edge;
    wire       t2_fresh;
    wire       t3_valid;
    wire       t3_zero;
    wire       t3_frozen;
    wire       t3_first;
    wire [1:0] t3_sign_slot;
    wire       t3_sign_write;
    wire [7:0] t3_sign_address;
    wire       t4_valid;
    wire [4:0] t4_edge;
    wire       t5_last;
    wire       t6_last;
    wire [5:0] t6_minima_address;
    wire       t7_last;
    wire [5:0] t7_minima_address;
    wire       t8_final;
    wire       t29_valid;
    wire       t30_valid;
    wire       t30_active;
    wire [4:0] t30_edge;
    wire       t31_active;
    wire       t32_active;
    wire       t32_bank;
    wire [7:0] t32_address;
    wire [4:0] t32_rotation;

    fec_engine_schedule u_schedule (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .start               (shift_start),
        .restart             (restart),
        .next_number         (next_number),
        .next_warm           (next_warm),
        .phase               (phase),
        .overlap_allowed     (overlap_allowed),
        .read_valid          (read_valid),
        .read_bank           (read_bank),
        .read_address        (read_address),
        .sign_read_valid     (sign_read_valid),
        .sign_read_address   (sign_read_address),
        .minima_read_valid   (minima_read_valid),
        .minima_read_address (minima_read_address),
        .t2_valid            (t2_valid),
        .t2_bank             (t2_bank),
        .t2_rotation         (t2_rotation),
        .t2_edge             (t2_edge),
        .t2_fresh            (t2_fresh),
        .t3_valid            (t3_valid),
        .t3_zero             (t3_zero),
        .t3_frozen           (t3_frozen),
        .t3_first            (t3_first),
        .t3_sign_slot        (t3_sign_slot),
        .t3_sign_write       (t3_sign_write),
        .t3_sign_address     (t3_sign_address),
        .t4_valid            (t4_valid),
        .t4_edge             (t4_edge),
        .t5_last             (t5_last),
        .t6_last             (t6_last),
        .t6_minima_address   (t6_minima_address),
        .t7_last             (t7_last),
        .t7_minima_address   (t7_minima_address),
        .t8_final            (t8_final),
        .t29_valid           (t29_valid),
        .t30_valid           (t30_valid),
        .t30_active          (t30_active),
        .t30_edge            (t30_edge),
        .t31_active          (t31_active),
        .t32_active          (t32_active),
        .t32_bank            (t32_bank),
        .t32_address         (t32_address),
        .t32_rotation        (t32_rotation)
    );

    // Free slots of the bank that is not read
    wire         slot_free = !t32_active;
    wire         load_request;
    wire         load_grant;
    wire   [7:0] load_address;
    wire [255:0] load_data;
    wire         retire_grant;
    wire   [7:0] retire_address;

    // APP memory
    wire [255:0] app_data0;
    wire [255:0] app_data1;
    wire [WORD - 1:0] app_update;
    wire [WORD - 1:0] writeback_word;

    fec_engine_rotator #(
        .LANES (LANES)
    ) u_inverse_rotator (
        .data_in  (app_update),
        .amount   (t32_rotation),
        .data_out (writeback_word)
    );

    fec_engine_app u_app (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .read_valid        (read_valid),
        .read_bank         (read_bank),
        .read_address      (read_address),
        .writeback_valid   (t32_active),
        .writeback_bank    (t32_bank),
        .writeback_address (t32_address),
        .writeback_data    ({{(256 - WORD){1'b0}}, writeback_word}),
        .slot_valid        (load_grant || retire_grant),
        .slot_bank         (phase),
        .slot_write        (load_grant),
        .slot_address      (load_request ? load_address : retire_address),
        .slot_data         (load_data),
        .read_data0        (app_data0),
        .read_data1        (app_data1)
    );

    // Rotate the read word into the lanes
    wire [WORD - 1:0] lane_values;

    fec_engine_rotator #(
        .LANES (LANES)
    ) u_rotator (
        .data_in  (t2_bank ? app_data1[WORD - 1:0] : app_data0[WORD - 1:0]),
        .amount   (t2_rotation),
        .data_out (lane_values)
    );

    // Gate the lane stages
    wire rotate_clk;
    wire input_clk;
    wire select_clk;
    wire scale_clk;
    wire offset_clk;
    wire magnitude_clk;
    wire update_clk;
    wire parameter_clk;

    fec_clock_gate u_rotate_gate (
        .clk       (clk),
        .enable    (t2_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (rotate_clk)
    );

    fec_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (t3_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    fec_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (t4_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    fec_clock_gate u_scale_gate (
        .clk       (clk),
        .enable    (t5_last),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (scale_clk)
    );

    fec_clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (t6_last),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (offset_clk)
    );

    fec_clock_gate u_magnitude_gate (
        .clk       (clk),
        .enable    (t30_active),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (magnitude_clk)
    );

    fec_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (t31_active),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    fec_clock_gate u_parameter_gate (
        .clk       (clk),
        .enable    (shift_start),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (parameter_clk)
    );

    // Check lanes
    wire [1:0] offset;
    wire [3:0] next_scale;
    wire [LANES * 14 - 1:0] old_minima;
    wire [LANES * 14 - 1:0] new_minima;
    wire [LANES * 4 - 1:0] old_signs;
    wire [LANES * 6 - 1:0] messages;
    wire [LANES * 6 - 1:0] fifo_messages;
    wire [LANES - 1:0] message_signs;
    wire [LANES - 1:0] final_parities;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            fec_engine_lane u_lane (
                .rotate_clk        (rotate_clk),
                .input_clk         (input_clk),
                .select_clk        (select_clk),
                .scale_clk         (scale_clk),
                .offset_clk        (offset_clk),
                .magnitude_clk     (magnitude_clk),
                .update_clk        (update_clk),
                .parameter_clk     (parameter_clk),
                .app_value         (lane_values[7 * i + 6:7 * i]),
                .old_r1            (old_minima[14 * i + 3:14 * i]),
                .old_r2            (old_minima[14 * i + 7:14 * i + 4]),
                .old_index         (old_minima[14 * i + 12:14 * i + 8]),
                .old_parity        (old_minima[14 * i + 13]),
                .old_sign          (old_signs[LANES * t2_edge[1:0] + i]),
                .rotate_edge       (t2_edge),
                .rotate_fresh      (t2_fresh),
                .input_zero        (t3_zero),
                .input_frozen      (t3_frozen),
                .input_first       (t3_first),
                .select_edge       (t4_edge),
                .next_scale        (next_scale),
                .offset            (offset),
                .magnitude_edge    (t30_edge),
                .fifo_message      (fifo_messages[6 * i + 5:6 * i]),
                .message           (messages[6 * i + 5:6 * i]),
                .message_sign_next (message_signs[i]),
                .final_parity      (final_parities[i]),
                .new_r1            (new_minima[14 * i + 3:14 * i]),
                .new_r2            (new_minima[14 * i + 7:14 * i + 4]),
                .new_index         (new_minima[14 * i + 12:14 * i + 8]),
                .new_parity        (new_minima[14 * i + 13]),
                .app_update        (app_update[7 * i + 6:7 * i])
            );
        end
    endgenerate

    // V2C FIFO
    fec_engine_fifo #(
        .LANES (LANES)
    ) u_fifo (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .write      (t4_valid),
        .write_data (messages),
        .read       (t29_valid),
        .capture    (t30_valid),
        .read_data  (fifo_messages)
    );

    // Minima and sign memories
    fec_engine_minima #(
        .LANES (LANES)
    ) u_minima_memory (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .read_valid           (minima_read_valid),
        .read_address         (minima_read_address),
        .write_first          (t6_last),
        .write_first_address  (t6_minima_address),
        .write_second         (t7_last),
        .write_second_address (t7_minima_address),
        .write_data           (new_minima),
        .read_data            (old_minima)
    );

    fec_engine_signs #(
        .LANES (LANES)
    ) u_sign_memory (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_valid    (sign_read_valid),
        .read_address  (sign_read_address),
        .collect       (t3_valid),
        .collect_slot  (t3_sign_slot),
        .collect_signs (message_signs),
        .write_valid   (t3_sign_write),
        .write_address (t3_sign_address),
        .read_data     (old_signs)
    );

    // Loading
    wire position_loaded;

    fec_engine_loader u_loader (
        .clk       (clk),
        .reset     (reset),
        .restart   (restart),
        .scan_en   (scan_en),
        .start     (shift_start),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .slot_bank (phase),
        .slot_free (slot_free),
        .request   (load_request),
        .grant     (load_grant),
        .address   (load_address),
        .data      (load_data),
        .loaded    (position_loaded)
    );

    // Retirement
    wire [10:0] corrected;
    wire        retire_busy;

    fec_engine_retire u_retire (
        .clk          (clk),
        .reset        (reset),
        .restart      (restart),
        .scan_en      (scan_en),
        .start        (shift_start),
        .start_enable (next_warm >= 3'd4),
        .start_slot   (next_number + 3'd4),
        .slot_bank    (phase),
        .slot_free    (slot_free && !load_request),
        .grant        (retire_grant),
        .address      (retire_address),
        .read_data0   (app_data0),
        .read_data1   (app_data1),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .corrected    (corrected),
        .busy         (retire_busy)
    );

    // Counts and readiness
    fec_engine_monitor #(
        .LANES (LANES)
    ) u_monitor (
        .clk            (clk),
        .reset          (reset),
        .restart        (restart),
        .start          (shift_start),
        .norm_valid     (norm_load),
        .norm_offset    (norm_offset_in),
        .norm_scale     (norm_scale_in),
        .offset         (offset),
        .next_scale     (next_scale),
        .parity_capture (t6_last),
        .parity_add     (t7_last),
        .parities       (final_parities),
        .shift_final    (t8_final),
        .retire_busy    (retire_busy),
        .corrected      (corrected),
        .loaded         (position_loaded),
        .overlap_allowed (overlap_allowed),
        .mon_unsat      (mon_unsat),
        .mon_corrected  (mon_corrected),
        .mon_valid      (mon_valid),
        .mon_ready      (mon_ready)
    );

    // Scan is stitched after synthesis
    assign scan_out = 8'd0;

    // Start shifts only an even number of cycles apart
    reg start_seen;
    reg start_odd;

    always @(posedge clk) begin
        if (reset || restart)
            start_seen <= 1'b0;
        else if (shift_start)
            start_seen <= 1'b1;
        start_odd <= shift_start ? 1'b1 : !start_odd;
    end

    // Arm the checks once reset has acted, since gate-level runs start from any state. The flag
    // starts set, as a random start that cleared it armed the checks on unreset state.
    reg checks_waiting;

    initial checks_waiting = 1'b1;

    always @(posedge clk) begin
        if (reset)
            checks_waiting <= 1'b0;
    end

    start_spacing_even: assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_waiting !== 1'b0)
        !(shift_start && start_seen && start_odd));

endmodule
