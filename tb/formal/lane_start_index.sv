// Lane start-index proof

module lane_start_index_proof (
    input       rotate_clk,
    input       input_clk,
    input       select_clk,
    input       scale_clk,
    input       offset_clk,
    input       magnitude_clk,
    input       update_clk,
    input       parameter_clk,
    input [6:0] app_value,
    input [3:0] old_r1,
    input [3:0] old_r2,
    input [4:0] old_index,
    input       old_parity,
    input       old_sign,
    input [4:0] rotate_edge,
    input       rotate_fresh,
    input       input_zero,
    input       input_frozen,
    input       input_first,
    input [4:0] select_edge,
    input [3:0] next_scale,
    input [1:0] offset,
    input [4:0] magnitude_edge,
    input [5:0] fifo_message
);

    wire [5:0] message_original;
    wire [5:0] message_mutant;
    wire message_sign_next_original;
    wire message_sign_next_mutant;
    wire final_parity_original;
    wire final_parity_mutant;
    wire [3:0] new_r1_original;
    wire [3:0] new_r1_mutant;
    wire [3:0] new_r2_original;
    wire [3:0] new_r2_mutant;
    wire [4:0] new_index_original;
    wire [4:0] new_index_mutant;
    wire new_parity_original;
    wire new_parity_mutant;
    wire [6:0] app_update_original;
    wire [6:0] app_update_mutant;

    fec_engine_lane original (
        .rotate_clk (rotate_clk), .input_clk (input_clk), .select_clk (select_clk), .scale_clk (scale_clk),
        .offset_clk (offset_clk), .magnitude_clk (magnitude_clk), .update_clk (update_clk),
        .parameter_clk (parameter_clk), .app_value (app_value), .old_r1 (old_r1), .old_r2 (old_r2),
        .old_index (old_index), .old_parity (old_parity), .old_sign (old_sign), .rotate_edge (rotate_edge),
        .rotate_fresh (rotate_fresh), .input_zero (input_zero), .input_frozen (input_frozen),
        .input_first (input_first), .select_edge (select_edge), .next_scale (next_scale), .offset (offset),
        .magnitude_edge (magnitude_edge), .fifo_message (fifo_message),
        .message (message_original), .message_sign_next (message_sign_next_original), .final_parity (final_parity_original),
        .new_r1 (new_r1_original), .new_r2 (new_r2_original), .new_index (new_index_original), .new_parity (new_parity_original),
        .app_update (app_update_original)
    );

    fec_engine_lane_mutant mutant (
        .rotate_clk (rotate_clk), .input_clk (input_clk), .select_clk (select_clk), .scale_clk (scale_clk),
        .offset_clk (offset_clk), .magnitude_clk (magnitude_clk), .update_clk (update_clk),
        .parameter_clk (parameter_clk), .app_value (app_value), .old_r1 (old_r1), .old_r2 (old_r2),
        .old_index (old_index), .old_parity (old_parity), .old_sign (old_sign), .rotate_edge (rotate_edge),
        .rotate_fresh (rotate_fresh), .input_zero (input_zero), .input_frozen (input_frozen),
        .input_first (input_first), .select_edge (select_edge), .next_scale (next_scale), .offset (offset),
        .magnitude_edge (magnitude_edge), .fifo_message (fifo_message),
        .message (message_mutant), .message_sign_next (message_sign_next_mutant), .final_parity (final_parity_mutant),
        .new_r1 (new_r1_mutant), .new_r2 (new_r2_mutant), .new_index (new_index_mutant), .new_parity (new_parity_mutant),
        .app_update (app_update_mutant)
    );

    // The stored index selects between R1 and R2 only, so it may differ
    // where the two are equal.
    always @(*) begin
        assert (message_original == message_mutant);
        assert (message_sign_next_original == message_sign_next_mutant);
        assert (final_parity_original == final_parity_mutant);
        assert (new_r1_original == new_r1_mutant);
        assert (new_r2_original == new_r2_mutant);
        assert (new_parity_original == new_parity_mutant);
        assert (app_update_original == app_update_mutant);
        if (new_r1_original != new_r2_original)
            assert (new_index_original == new_index_mutant);
    end

endmodule
