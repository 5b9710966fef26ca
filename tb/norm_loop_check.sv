// Normalization loop latency check

module norm_loop_check (
    input       clk,
    input       reset_n,
    input [3:0] count_valid,
    input       restart_hold,
    input [3:0] parameter_load,
    input       decoded
);

`ifdef NORM_LOOP_LIMIT
    localparam int LIMIT = `NORM_LOOP_LIMIT;
`else
    localparam int LIMIT = 9;
`endif

    int cycle = 0;
    bit [3:0] counted = 4'd0;
    bit [3:0] registered = 4'd0;
    int last_count_cycle = 0;
    int span;
    int shifts = 0;
    int voided = 0;
    int span_min = 0;
    int span_max = 0;
    int decoded_words = 0;

    initial
        $display("norm loop: checking each shift's loop against a limit of %0d cycles", LIMIT);

    // Follow each shift from the last engine count to the parameters in all four engines.
    // A span counts the cycle of both end registers, one cycle per register stage of the loop.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (decoded === 1'b1)
            decoded_words = decoded_words + 1;

        // Drop the shift on a reset or restart, as counts of the old chain start no boundary
        if (reset_n !== 1'b1 || restart_hold !== 1'b0) begin
            if (counted != 4'd0)
                voided = voided + 1;
            counted = 4'd0;
            registered = 4'd0;
        end else begin

            // Close the shift once all four engines hold the parameters
            if (counted == 4'hF) begin
                registered = registered | parameter_load;
                span = cycle - last_count_cycle + 1;
                if (registered == 4'hF) begin
                    if (shifts == 0)
                        $display("norm loop: first shift's parameters in all four engines at cycle %0d, span %0d cycles",
                                 cycle, span);
                    if (shifts == 0 || span < span_min)
                        span_min = span;
                    if (shifts == 0 || span > span_max)
                        span_max = span;
                    shifts = shifts + 1;
                    if (span > LIMIT)
                        $error("norm loop: span %0d cycles from the last count at cycle %0d to the parameters in all four engines, limit %0d",
                               span, last_count_cycle, LIMIT);
                    counted = 4'd0;
                    registered = 4'd0;
                end else if (span >= LIMIT) begin
                    $error("norm loop: engines %b without parameters %0d cycles after the last count at cycle %0d, limit %0d",
                           ~registered, span, last_count_cycle, LIMIT);
                    counted = 4'd0;
                    registered = 4'd0;
                end
            end

            // Record each engine's count register
            if (count_valid != 4'd0) begin
                counted = counted | count_valid;
                if (counted == 4'hF)
                    last_count_cycle = cycle;
            end
        end
    end

    // Report the run, failing one that decoded without a shift to measure
    final begin
        if (shifts > 0)
            $display("norm loop: %0d shifts, span %0d to %0d cycles, %0d voided by a reset or restart",
                     shifts, span_min, span_max, voided);
        else
            $display("norm loop: 0 shifts, %0d voided by a reset or restart", voided);
        if (shifts == 0 && decoded_words > 0)
            $error("norm loop: %0d words decoded but no shift's loop was seen", decoded_words);
    end

endmodule

bind canberra_fec norm_loop_check u_norm_loop_check (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .count_valid    (mon_valid),
    .restart_hold   (restart_hold),
    .parameter_load ({u_engine3.norm_load, u_engine2.norm_load, u_engine1.norm_load, u_engine0.norm_load}),
    .decoded        (dec_valid & dec_ready)
);
