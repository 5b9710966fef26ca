// BER monitor

module fec_monitor (
    input              clk,
    input              reset_n,
    input              scan_en,
    input      [3:0]   mon_valid,
    input      [39:0]  mon_unsat,
    input      [43:0]  mon_corrected,
    input              chain_start,
    input              restart_hold,
    input              restart_clear,
    input              mon_en,
    input      [5:0]   fixed_norm,
    input      [95:0]  thresh,
    input      [47:0]  norm_table,
    output             boundary,
    output reg [1:0]   norm_offset,
    output reg [3:0]   norm_scale,
    output reg [2:0]   norm_entry,
    output reg         norm_valid,
    output             hist_clearing,
    input              hist_read,
    input              hist_select,
    input      [7:0]   hist_word,
    output             hist_read_done,
    output     [31:0]  hist_read_data
);

    localparam [7:0] LAST_BIN = 8'd247;
    localparam [7:0] SUM_WORD = 8'd248;
    localparam [7:0] SHIFT_WORD = 8'd252;

    wire reset = ~reset_n;

    // Top input registers
    reg [3:0]  count_valid;
    reg [39:0] unsat_in;
    reg [43:0] corrected_in;

    always @(posedge clk) begin
        if (!reset_n)
            count_valid <= 4'd0;
        else
            count_valid <= mon_valid;
    end

    always @(posedge clk) begin
        unsat_in <= mon_unsat;
        corrected_in <= mon_corrected;
    end

    // Hold each engine's counts until all four have arrived
    reg  [3:0]  received;
    wire [39:0] unsat_held;
    wire [43:0] corrected_held;
    wire [39:0] unsat_now;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_engine
            wire hold_clk;
            reg [9:0]  unsat;
            reg [10:0] corrected;

            fec_clock_gate u_hold_gate (
                .clk       (clk),
                .enable    (count_valid[e]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (hold_clk)
            );

            always @(posedge hold_clk) begin
                unsat <= unsat_in[10 * e +: 10];
                corrected <= corrected_in[11 * e +: 11];
            end

            assign unsat_held[10 * e +: 10] = unsat;
            assign corrected_held[11 * e +: 11] = corrected;
            assign unsat_now[10 * e +: 10] = count_valid[e] ? unsat_in[10 * e +: 10] : unsat;
        end
    endgenerate

    // Ignore counts of the old chain while a restart is in progress
    wire [3:0] arrived = received | count_valid;
    wire counts_in = &arrived & |count_valid & ~restart_hold;
    assign boundary = counts_in | chain_start;

    always @(posedge clk) begin
        if (!reset_n || restart_clear || counts_in)
            received <= 4'd0;
        else if (!restart_hold)
            received <= arrived;
    end

    // Sum the unsatisfied checks
    reg [11:0] sum;
    reg        sum_zero;
    reg        sum_valid;
    wire [11:0] total = {2'd0, unsat_now[9:0]} + {2'd0, unsat_now[19:10]}
                      + {2'd0, unsat_now[29:20]} + {2'd0, unsat_now[39:30]};

    always @(posedge clk)
        sum <= total;

    // Compare with thresholds 0 to 6, as entry 7 is taken whenever they all fail
    reg [6:0] compare;
    reg       compare_valid;
    wire [6:0] below;
    genvar i;
    generate
        for (i = 0; i < 7; i = i + 1) begin : g_threshold
            assign below[i] = sum_zero | (sum <= thresh[12 * i +: 12]);
        end
    endgenerate

    always @(posedge clk)
        compare <= below;

    // Select the first entry that holds the sum
    reg [1:0] select_offset;
    reg [3:0] select_scale;
    reg [2:0] select_entry;
    reg       select_valid;
    wire [2:0] entry = compare[0] ? 3'd0 :
                       compare[1] ? 3'd1 :
                       compare[2] ? 3'd2 :
                       compare[3] ? 3'd3 :
                       compare[4] ? 3'd4 :
                       compare[5] ? 3'd5 :
                       compare[6] ? 3'd6 : 3'd7;
    wire [5:0] chosen = mon_en ? norm_table[6 * entry +: 6] : fixed_norm;
    wire [3:0] scale = chosen[5:2];
    wire [3:0] clamped = (scale < 4'd4) ? 4'd4 : (scale > 4'd8) ? 4'd8 : scale;

    always @(posedge clk) begin
        select_offset <= chosen[1:0];
        select_scale <= clamped;
        select_entry <= mon_en ? entry : 3'd0;
    end

    // Register the parameters for the engines
    always @(posedge clk) begin
        if (select_valid) begin
            norm_offset <= select_offset;
            norm_scale <= select_scale;
            norm_entry <= select_entry;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            sum_zero <= 1'b0;
            sum_valid <= 1'b0;
            compare_valid <= 1'b0;
            select_valid <= 1'b0;
            norm_valid <= 1'b0;
        end else begin
            // Select shift 0 of a chain as for a sum of zero
            sum_zero <= chain_start;
            sum_valid <= boundary;
            compare_valid <= sum_valid;
            select_valid <= compare_valid;
            norm_valid <= select_valid;
        end
    end

    // Arm the checks once reset has acted, since gate-level runs start from any state
    reg checks_waiting;

    always @(posedge clk) begin
        if (!reset_n)
            checks_waiting <= 1'b0;
    end

    // Check the loop to the engines' input registers takes at most nine cycles (DR5).
    // counts_in follows the last mon_valid by one cycle, and the engines register norm_valid one cycle later.
    dr5_loop: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_waiting !== 1'b0)
        $past(counts_in, 6) |-> (norm_valid || $past(norm_valid, 1) || $past(norm_valid, 2)
                                 || $past(norm_valid, 3) || $past(norm_valid, 4) || $past(norm_valid, 5)));

    // Form the histogram steps
    wire [3:0] unsat_issue;
    wire [3:0] corr_issue;
    wire [3:0] corr_fetch;
    wire [1:0] corr_engine = corr_issue[1:0];
    wire [10:0] corr_value = corrected_held[11 * corr_issue[1:0] +: 11];
    // Count a corrected count above 1983 in the last bin, so that it cannot reach the sum words
    wire [7:0] corr_bin = (corr_value[10:3] > LAST_BIN) ? LAST_BIN : corr_value[10:3];
    wire [7:0] unsat_address = unsat_held[10 * unsat_issue[1:0] + 2 +: 8];
    wire [7:0] corr_address = corr_issue[3] ? SHIFT_WORD : corr_issue[2] ? SUM_WORD + {6'd0, corr_engine} : corr_bin;
    wire [10:0] corr_sum = corrected_held[11 * corr_fetch[1:0] +: 11];
    wire [31:0] corr_increment = (corr_fetch[3:2] == 2'd1) ? {21'd0, corr_sum} : 32'd1;

    // Run both histograms
    wire        unsat_enable;
    wire        unsat_write;
    wire [7:0]  unsat_sram_address;
    wire [31:0] unsat_write_data;
    wire [31:0] unsat_read_data;
    wire        unsat_done;
    wire [31:0] unsat_data;
    wire        unsat_clearing;
    wire        corr_enable;
    wire        corr_write;
    wire [7:0]  corr_sram_address;
    wire [31:0] corr_write_data;
    wire [31:0] corr_read_data;
    wire        corr_done;
    wire [31:0] corr_data;
    wire        corr_clearing;

    fec_top_histogram u_unsat_update (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .start           (counts_in),
        .last_step       (4'd3),
        .issue_step      (unsat_issue),
        .issue_address   (unsat_address),
        .fetch_step      (),
        .fetch_increment (32'd1),
        .read_request    (hist_read & ~hist_select),
        .read_address    (hist_word),
        .read_done       (unsat_done),
        .read_data       (unsat_data),
        .clearing        (unsat_clearing),
        .sram_enable     (unsat_enable),
        .sram_write      (unsat_write),
        .sram_address    (unsat_sram_address),
        .sram_write_data (unsat_write_data),
        .sram_read_data  (unsat_read_data)
    );

    fec_top_histogram u_corr_update (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .start           (counts_in),
        .last_step       (4'd8),
        .issue_step      (corr_issue),
        .issue_address   (corr_address),
        .fetch_step      (corr_fetch),
        .fetch_increment (corr_increment),
        .read_request    (hist_read & hist_select),
        .read_address    (hist_word),
        .read_done       (corr_done),
        .read_data       (corr_data),
        .clearing        (corr_clearing),
        .sram_enable     (corr_enable),
        .sram_write      (corr_write),
        .sram_address    (corr_sram_address),
        .sram_write_data (corr_write_data),
        .sram_read_data  (corr_read_data)
    );

    fec_sram_256x32 u_hist_unsat (
        .clk        (clk),
        .enable     (unsat_enable),
        .write      (unsat_write),
        .address    (unsat_sram_address),
        .write_data (unsat_write_data),
        .read_data  (unsat_read_data)
    );

    fec_sram_256x32 u_hist_corr (
        .clk        (clk),
        .enable     (corr_enable),
        .write      (corr_write),
        .address    (corr_sram_address),
        .write_data (corr_write_data),
        .read_data  (corr_read_data)
    );

    assign hist_clearing = unsat_clearing | corr_clearing;
    assign hist_read_done = unsat_done | corr_done;
    assign hist_read_data = hist_select ? corr_data : unsat_data;

endmodule
